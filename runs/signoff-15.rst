Sign-off 15: three RTL mends, the SRAM power of the IR analysis and the throughput limits
=========================================================================================

Release 1.7 had three defects in the top's RTL, and two sign-off settings fell short of
the requirements. This record covers the mends, their tests, the one layout that carries
them and its whole sign-off on the working build. Release 1.8 is Sign-off 16.

Defects and mends
-----------------

* A channel listed at two used positions lost its outlier value at the higher one. The
  slices report a column at its lowest used position only, and the south port filled a
  position only from lanes that reported it. The outlier list now carries, for each
  position, the lowest used position naming the same channel (compared as the list is
  read at start), and the south port fills every position from its first one. The
  slice is unchanged.
* After one beat without credit, later ones went unreported and one credit was held
  back until ``rst_n``. The north strip's copy of the array's credit count spent a
  credit only when it held one, so it stayed one above the array's count. The copy is
  now signed and as wide as a layer's beats, every beat of a running layer spends one,
  and a beat between layers spends only a credit still held.
* A register read met by a core reset could return 0. The read data register's clock
  gate opened on every ``clk`` edge of a core reset, so ``STAT_DATA`` reloaded as 0
  while the register side could still take it. It now loads only with the core's
  answer.

Each mend has a directed bench run that fails on release 1.7's RTL and passes on the
mended RTL at LANES = 2, 3 and 4 (``make bench-assertions bench-lanes``)::

    duplicates   release 1.7: outlier beat 0 (group 0 token 0), first wrong position 5
                 (channel 3, also at position 0): 000000000000000000000000c469c52e,
                 expected c4690000c52e000000000000c469c52e
    uncredited   release 1.7: layer 1: the stalled array holds 14 credits, expected 15
                 layer 1: ERROR reads 00000000 after beat 16 was sent without a credit,
                 expected 00000004
    reset_reads  release 1.7: 12 of 25 reads, e.g. STAT_DATA read with rst_n falling
                 20.36 ns after reg_req returned 00000000 with reg_ack 14.64 ns after the
                 fall, expected 00004a17 from before the reset or 0000bd40 after it

The existing bench runs, the latency, four-state and elaboration checks pass on the
mended RTL at the lane counts they cover. ``make equiv-rtl-slice`` proves the slice's
RTL equal to release 1.7's (10,171 registers paired); ``make equiv-rtl-top`` reports the
top's RTL as not equivalent, as the mends intend.

Sign-off settings
-----------------

* SRAM power. Without a setting the IR analysis took each SRAM's Liberty power at the
  workload's activity: 3.22 to 3.24 mW for the 256x128, 256x32 and 128x64 SRAMs, above
  their 2.5, 1.0 and 0.8 mW, but 3.27 mW for the 256x256 statistics SRAMs against
  4.0 mW. The top's settings add 0.8 mW to each of those (4.07 mW). A probe of the
  top's power and IR checks on the first layout read 2.05% without the setting and
  2.07% with it.
* The top's limits now hold the bench's minimum rates at 16 a cycle in and out and the
  lane efficiency at 1.0, as the locked copy does.
* The registers clocked apart have one entry for each offset (slice 2's copies and the
  group counter at about 35 ps, slice 3's copies at about 70 ps). The single reason had
  said 35 ps for all of them.

Layout
------

The slice was laid out again from the committed files; its RTL and flow are release
1.7's, and every figure of its sign-off equals release 1.7's. The top was synthesized
from the mended RTL (46,850 cells against 45,639) and laid out through the routed ECO.

The first top layout failed the sign-off's port skew at all three corners (``--only
clocks,slack``)::

    fail port_skew/func/SS/clk: 0.052645 ns (at most 0.0435),
         u_west.slots_used[0]$_SDFF_PP0_/CLK at 0.5472, mean 0.4946; 14 of 1015 port
         registers over

Four south result registers and ten control registers of the west activation and
exponent streams hung on leaves about 55 ps after the port registers' mean, among leaves
that arrived near it. The new tree on the mended netlist is about 17 ps later at the top
registers than release 1.7's and 16 ps wider. Two changes followed:

* The routed ECO moves a port register more than 32 ps from the mean at SS to a leaf of
  the tree within 30 um that shares its clock gate and arrives within 30 ps of the mean,
  as long as its inputs keep 5 ps of setup. The four south registers moved 74.7 ps
  earlier to a leaf 25 um away.
* The ten control registers stand beside the group counter, 260 um from the west pins,
  and their west inputs had 25 to 43 ps of setup on the late leaves, so at the mean
  they would miss by up to 34 ps. They stay late, and the top's sign-off settings list
  them as registers clocked apart with that reason (282 registers in all).

The second layout passed the port skew (41.3 ps against 43.5 ps at SS).

Results
-------

Whole sign-off on the working build (``make scan-flush equiv flat-timing
clock-insertion``, then ``signoff run --record`` on the slice and on the top):
``SIGNOFF PASS epi_slice`` (28 checks) and ``SIGNOFF PASS epi_top`` (29 checks)::

    PASS  clocks       16 of 16 items passed, 1670 s
            note: 282 listed registers are not held to the mean arrival
    PASS  mutants      2 of 2 items passed, 1503 s
            note: survivor 8 (all): rtl/epi_top_north.sv:55: bit 17 of the value after
            'if (!rst_n) begin' stuck at 0, in the logic of u_north.outstanding
    figures: ... cell_area_um2=9500.9 wire_length_um=1.1443e+06 power_mw=310.28
             setup_slack_ns=0.003376 hold_slack_ns=0.008999 ...
    SIGNOFF PASS epi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Survivor 8 is a stuck bit of the credit copy's upper half, which only a beat without
credit reaches. The sign-off's bench does not run the ``uncredited`` test; that test,
run on the RTL with the same bit held at 0, fails ("array holds 16 credits").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - Sign-off 15
   * - top synthesized cells
     - 45,639
     - 46,840
   * - top setup at SS, hold (sign-off)
     - +8.2 ps, +10.7 ps
     - +3.4 ps, +9.0 ps
   * - top setup, hold after the last repair (router)
     - +12.9 ps, +12.9 ps
     - +5.9 ps, +10.9 ps
   * - flat setup at SS, hold at FF
     - +12.9 ps, +11.1 ps
     - +5.9 ps, +10.9 ps
   * - top registers' mean, skew at SS (own report)
     - 475.8 ps, 107.3 ps
     - 492.7 ps, 123.5 ps
   * - flat mean, skew at SS (own report)
     - 452.4 ps, 131.4 ps
     - 465.3 ps, 141.3 ps
   * - sign-off's clock skew, port skew, clock slew at the top
     - 104.8 ps, 16.1 ps, 42.0 ps
     - 118.0 ps, 41.3 ps, 40.6 ps
   * - top hold buffers (share of routed cells)
     - 3,267 (5.5% of 59,602)
     - 5,449 (8.6% of 63,486)
   * - top cell area (sign-off), SLVT share
     - 9,091.2 um2, 11.7%
     - 9,500.9 um2, 13.1%
   * - top wire length
     - 1.160 m
     - 1.144 m
   * - whole block power (sign-off)
     - 307.36 mW
     - 310.28 mW (307.08 mW without the 3.2 mW added to the
       statistics SRAMs)
   * - static IR drop, slice and top
     - 0.27%, 2.06%
     - 0.27%, 2.08%
   * - top mutants, coverage of lines and branches
     - 29 of 30 and 18 of 20, 99.5% and 99.3%
     - 28 of 30 and 19 of 20, 99.5% and 99.3%

The slice's figures are release 1.7's: setup +22.8 ps, hold +11.1 ps, 3,146 hold
buffers (5.7% of 55,451), cell area 8,535.8 um2, power 66.48 mW, drop 0.27%, mutants
30 of 30 and 18 of 20, coverage 100%. Scan shift passes on the 8 slice chains and the 9
top chains (1,456 and 1,457 top flops behind the slices' chains), and each routed
netlist is equivalent to its synthesized one.

Not run, or open
----------------

* The top's setup margin, its hold-buffer share, its mean clock arrival and skew and the
  flat skew miss their targets and stay in ``signoff/pending`` with this run's figures.
  The new top tree was not traced further; the run is the single layout of these
  changes, with the port-skew step added.
* The ten control registers' lateness comes from their leaves, not from a step of the
  flow, so another top layout can put them elsewhere; the sign-off's port skew check
  judges each layout.
* The three directed bench runs are outside the sign-off's bench, which already has its
  twelve runs, so the sign-off's coverage and mutant checks do not count them.
* The outlier beat test checks each beat's first wrong position only; the credit test
  leaves out two beats in a row without credit; the read test finds the fault by a sweep
  of reset offsets, and mixed bits that silicon could take when a cleared register is
  read across the reset are beyond an RTL simulation.
