Placement 3: the band's height, from a clean checkout
=====================================================

After Placement 2 the top's trial global route still overflowed in the band.
The statistics unit reads all four 256x256 SRAMs through one crossbar, and
only M6 crosses the SRAM row from east to west, so the wires meet in a few
gcells. Arrangements of the four SRAMs at the planned band height of 100 um
overflowed by 5,200 tracks at best (7,600 to 56,700 for the others). The
band's height was then varied with the best arrangement:

.. list-table::
   :header-rows: 1

   * - band height
     - overflow (tracks)
   * - 100 um
     - about 5,200
   * - 108 um
     - 476
   * - 111 um
     - 111
   * - 115 um
     - 280
   * - 120 um
     - 37
   * - 124 um
     - 26

The band is now 120.15 um, which makes the die 603.018 x 356.13 um. The
remaining 37 tracks lie on edges that still have free tracks. A fixed
mapping of statistics words to SRAMs, so that each SRAM keeps its own
read-modify-write logic, should let the band return towards 100 um; that
is an RTL change left open.

These figures come from ``make ci`` on a clean checkout of commit 45b7b90
(RTL of commit 8f4f859), which reproduced the placement exactly:

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - hold (ideal clocks)
     - utilization
     - SLVT share
     - trial route overflow
   * - ``epi_slice``
     - +28.3 ps
     - 0
     - -9.6 ps
     - 63.24%
     - 6.7%
     - 0
   * - ``epi_top``
     - +38.9 ps
     - 0
     - -3.6 ps
     - 69.26%
     - 11.9%
     - 37

The placed layouts hold no instance outside the approved list, and the
floorplan check passes at both levels (channels 9.99 um, 3,140 reserved M7
tracks blocked and empty, chains of 1,255 to 1,256 flops in the slice and
768 to 769 at the top plus 75 on chain 8).

The top's clock tree does not work yet: with views of the placed slice its
clock pin carries about 1,400 fF, and with views taken after the slice's
tree the top reached -95.6 ps with 486 ps of skew.
