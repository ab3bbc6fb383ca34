Hold 2: hold buffers at their cause
===================================

Hold 1 found three causes: shift paths stitched across leaves that the tree
clocks 60 to 120 ps apart, SRAMs whose 50 ps of hold met a tree that
clocked them after their own registers, and repairs before routing that
padded the top's paths on estimates by 30 to 100 ps more than the routed
layout needed. This series fixes each at its cause. Every layout starts
from release 1.6's netlists (unchanged RTL and synthesis); layout numbers
below are this series' own.

What changed
------------

* Scan order. Once the tree is built, each chain is stitched again
  through the same flops, leaf by leaf from the latest clock arrival to the
  earliest and within a leaf from each flop to its nearest neighbour. The
  first and last flops stay in place, beside the chain's head and its
  ``scan_out`` port, whose function-mode paths are timed (layout 13 moved
  them and missed setup at ``scan_in[2]`` by 71 ps).
* SRAM clocks. Each SRAM gets a BUFx12f of its own beside its clock pin,
  fed from the net up its branch whose arrival lies nearest to the
  registers' mean less 80 ps at SS. Hung on that net directly, the SRAM's
  25 fF pin at the end of a long branch read 130 ps of slew at FF (layout
  2, first try).
* Margins. The slice's 20 ps hold margin stood for the outlier-weight
  SRAMs' data pins alone; it is now 8 ps on every path, and the SRAMs'
  clock pins get 20 ps of hold uncertainty in the layout's session, so their
  checks keep what they had.
* The top repairs hold on the routed layout only. Before routing it read
  ``g_stats[3].u_stats.part_data[6]`` at -126.9 ps, and the routed path had
  -1.7 ps without its 14 buffers.
* Slice width. With fewer hold buffers the routed slice fell to 60.97% at
  2790 sites, under the plan's 62%. The estimate is now sized to 60.56%,
  which gives 2740 sites (147.96 um) and 62.30% routed; the top's outline
  follows (633.096 x 333.18 um).
* Derates. The top left its 5% derate on the slice views' arcs, which
  carry the slice's own. The four slice instances now get 1.0 in the top's
  constraints, with a depth_derates reason in the sign-off settings, so
  every cell is derated once, as in the flat timing.
* ``scan_in[2]`` joins ``scan_in[0]`` on the west edge beside slice 0 when
  its path to slice 0 misses setup on the routed parasitics, which it did by
  7.6 ps in layouts 15 and 16. The floorplan check expects both there.
* Layouts are pinned at 6 threads, at which this series judged them.

Results
-------

Layout 17 is the one kept (commit 2fde5ce's flow; the later comment change
leaves it byte for byte the same, as a rerun of its slice and of its top
through routing showed). Hold buffers are counted in the routed netlists;
routed cells exclude fill, decap and tap cells. Clock figures are ``make
clock-insertion`` at SS without derates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - layout 17
   * - slice hold buffers
     - 7,827 (13.1% of 59,914)
     - 3,146 (5.7% of 55,451)
   * - top hold buffers
     - 17,892 (24.0% of 74,419)
     - 3,267 (5.5% of 59,602)
   * - slice setup / hold at sign-off (ps)
     - +15.5 / +11.0
     - +22.8 / +11.1
   * - slice cell area, power (sign-off)
     - 8,903.6 um2, 66.79 mW
     - 8,535.8 um2, 66.48 mW
   * - slice routed utilization
     - 62.24%
     - 62.30%
   * - slice clock mean, skew (ps)
     - 250.5, 16.7
     - 276.8, 27.3
   * - top router setup / hold (ps)
     - +15.8 / +10.2
     - +12.9 / +12.9
   * - top clock mean, skew (ps)
     - 449.1, 113.7
     - 475.8, 107.3
   * - flat clock mean, skew (ps)
     - 441.7, 113.7
     - 452.4, 131.4
   * - flat setup at SS / hold at FF (ps)
     - +11.5 / +10.2
     - +12.9 / +11.1

By class at FF (``scripts/hold_trace.tcl``), release 1.6 against layout 17:

.. list-table::
   :header-rows: 1

   * - class
     - slice, 1.6
     - slice, 17
     - top, 1.6
     - top, 17
   * - shift paths
     - 4,158
     - 156
     - 8,145
     - 295
   * - register to SRAM
     - 1,537
     - 570
     - 3,612
     - 376
   * - register to register
     - 243
     - 242
     - 2,758
     - 112
   * - input ports to registers
     - 1,889
     - 2,178
     - 944
     - 1,187
   * - slice outputs to registers
     - 
     - 
     - 1,569
     - 1,154
   * - registers to output ports
     - 
     - 
     - 296
     - 143
   * - ports to slice inputs
     - 
     - 
     - 568
     - 0

The input ports now hold most of what is left. In the slice the capturing
registers of ``cfg_olist_index``, ``north_psum_data`` and ``oact_data``
stand behind clock gates 30 to 85 ps after the mean that the ports' budgets
count from, and a register behind a gate cannot be clocked ahead of it. At
the top the west inputs' registers stand about 19 ps after the mean in the
routed tree. The top's slice-output chains still meet hold by 13 to 17 ps
more than the margin without them: a pass of the router's own setup repair
pads hold before routing as well (2,500 of layout 15's buffers), and no
option of it turns that pass off.

The clock mean misses. The slice at 2740 sites builds a tree one level
deeper (depth 8 to 9 against 7 to 8, mean 276.8 ps against 254.3 ps at
2790 sites and 250.5 ps in release 1.6), and
the top balances its registers to the slice's insertion, so the top's mean
rose to 475.8 ps against the 450 ps aimed at. Its skew, 107.3 ps, is within
110 ps, and the two registers of the layer copy that set release 1.6's
skew are no longer the latest.

Layouts that did not decide the outcome
---------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - 1
     - scan order alone
     - slice 4,284, top 9,265 hold buffers
   * - 2, 3
     - SRAM clocks, margins, top hold after routing (2790 sites)
     - slice 2,357, top 3,936; top mean 451.0 ps, skew 105.5 ps; the slice
       at 60.97% utilization
   * - 4
     - port registers at the mean, clock stage, both levels
     - top 4,906, setup -29.2 ps, mean 476.6 ps; not kept
   * - 5
     - slice port registers 25 ps ahead of the mean
     - 3,585 registers moved, hold buffers unchanged (2,439): their gates
       stay behind; not kept
   * - 6
     - top port registers at the mean on the routed layout, own buffers
     - 4,507, mean 458.1 ps, skew 135.9 ps, hold -0.8 ps; not kept
   * - 11
     - late port registers moved to an earlier leaf within 20 um under the
       same gate
     - none qualified (0 of 435); not kept
   * - 8, 9
     - layouts 2 and 3's flow at 8 and 7 threads
     - mean 456.8 ps, skew 128.0 ps, setup -7.5 to -18.9 ps
   * - 14
     - slice hold repaired after routing alone
     - 3,717 hold buffers against 3,170; not kept
   * - s1, s2
     - slice tree with longer buffer distance, higher load ratio
     - estimates 301 to 315 ps and 293 to 307 ps, no shallower; not kept
   * - 18
     - routed removal of chains that meet the margin without them
     - 12 buffers qualified; not kept

Sign-off 13
-----------

The whole sign-off ran once on layout 17's working build before the
release: the slice passed every check but the record, whose figures this
layout changes (cell area 8,535.8 um2 against 8,903.6 um2, wire 387.1 mm
against 355.1 mm); the top passed every check but the record (cell area
9,091.2 um2 against 10,464 um2, wire 1.160 m against 1.267 m) and the
levels check, which reads the slice's failed record. Setup at SS was
+22.8 ps (slice) and +8.2 ps (top), hold +11.1 ps and +10.7 ps, power
66.48 mW and 307.36 mW. The sign-off record was then brought to these
figures for the release run.

Not run
-------

* Layouts 2 to 18 got no whole sign-off; layout 17 got Sign-off 13.
* The hold-buffer shares and the top's mean stay open in signoff/pending
  after the attempts above.
