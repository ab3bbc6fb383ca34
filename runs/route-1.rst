Route 1: both levels through routing and GDS, first whole sign-off of the slice
===============================================================================

The flow now runs clock tree, global route with repair, decap and fill,
detailed route and extraction at both levels, streams the GDS with KLayout,
and builds the top on views of the routed slice. RTL of commit bafc02c.

Causes and fixes
----------------

* The slice's stacked SRAMs abutted, and the router left one spacing marker
  at the lowest pin of each upper SRAM (8 markers). The SRAMs of a column
  now stand 0.96 um apart, and so do the top's two list SRAMs.
* The first top route stopped with no access to 3,530 slice pins: the
  slices stood off the M4 and M5 track grid. Slice origins are now
  multiples of 0.432 um in x and 2.16 um in y (band 448 rows, channels
  9.828 um, edges 2.16 um).
* On the grid, the top route still left 12,016 markers, 8,038 of them
  shorts between top wires and the slice at its pins: the closed abstract
  covered the pins too. ``scripts/trim_abstract.py`` opens M5 0.24 um deep
  along the slice's north and south edges.
* M6 and M8 strap ends left the die by 11 nm at the first M7 strap; that
  strap now stands three tracks in.
* With two corners loaded, extraction annotated only one, so FF hold read
  40 ps low at the SRAM inputs; every corner now reads the written SPEF.
  The port budgets' reference register is chosen again after each change of
  parasitics.
* Unbounded, the tree builder clocked the top's registers about 120 ps after
  the slices' registers (top WNS -87 ps at global route); a 25 ps skew
  bound (``tools/layout_hooks.tcl``) balanced them.

Results of the flow
-------------------

Last stage, extracted parasitics, SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - hold WNS
     - router markers
     - unrouted nets
     - utilization
   * - epi_slice
     - +16.1 ps
     - +7.2 ps
     - 0
     - 0
     - 65.69%
   * - epi_top
     - +32.5 ps
     - +4.3 ps
     - 0
     - 0
     - 69.53%

Own checks on the same layouts (``make scan-flush equiv flat-timing
check-floorplan check-route cells-layout``): every slice chain (1,255 or
1,256 flops) and top chain (5,789 to 5,793 flops through the slices, 75 on
``reg_clk``) shifts its pattern; both final netlists are equivalent to the
RTL with scan held off; flat timing gives +16.1 ps setup at SS and +8.0 ps
hold at FF (+43.3 ps and +28.4 ps across slice edges); channels 9.828 um, no
metal on the 3,139 reserved M7 tracks; SLVT 6.3% in the slice and 19.0% at
the top, no instance outside the approved list.

First whole sign-off of the slice
---------------------------------

On the layout before the last three fixes (scan enable tree, M5 pitch,
unread inputs), ``signoff run signoff/epi_slice.toml`` took 26 minutes::

    FAIL  structure    5 of 6 items passed, 88 s
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": cfg_blocks[8], rcp_data[15], rcp_data[31], rcp_data[47], rcp_data[63]
    FAIL  electrical   11 of 13 items passed, 277 s
            fail slew/func/SS: 25 pins over; worst g_lane[2].u_feed.u_block_gate.u_icg/SE 0.3633 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  routing      6 of 6 items passed, 551 s
    PASS  gatesim      22 of 22 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1056 s
    FAIL  ir           0 of 2 items passed, 1218 s
            fail drop/VDD: 0.56729 % (at most 0.5), 3.97 mV at clkbuf_leaf_121_clk (18.306, 102.33)
            fail drop/VSS: 0.637 % (at most 0.5), 4.46 mV at clkbuf_leaf_170_clk (123.498, 102.6)
    PASS  clocks       10 of 10 items passed, 1557 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=66.53 period_ns=0.87 setup_slack_ns=0.020726 hold_slack_ns=0.00416 ...
    SIGNOFF FAIL epi_slice (not signed off): 24 passed; failed: structure, ir, electrical, record

The fixes: the five unread inputs are allowed with their reasons (sign bits
of the reciprocals, bit 8 of the block count), the scan enable is repaired
with its case analysis lifted and a 20% slew margin in placement and global
route, and the slice's M5 straps go from 5.4 to 2.7 um. The record row is
written by the next whole run with ``--record``.
