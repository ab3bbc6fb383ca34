Flat 1: the flat check's west outputs and the clock insertion of release 1.3
=============================================================================

The flat check links ``epi_top`` with the slice netlist in its four places and
times it on each level's own extraction. On Sign-off 6's layouts it misses
setup at SS on the west outputs by 38.2 ps, where the top's own sign-off
passes them, and it reported 216 drivers without parasitics while passing
regardless. We ran every figure below on a copy of Sign-off 6's build
(commit f246374 layouts) with ``make flat-timing flat-timing-cases
clock-insertion clock-insertion-cases`` at 4 threads, and timed single
paths by hand where the text says so. No layout stage and no sign-off run
was repeated.

Drivers without parasitics
--------------------------

Every one of the 216 drivers drives no load. Such an output has no wire,
so the router's extraction writes no net for it. The nets that cross the
slice edges are annotated on both sides: the top's net into
``u_slice3/oact_data[2]`` carries 17.52 fF from the top's extraction and
0.14 fF from the slice's, and the flat link sees their sum (17.66 fF).

.. list-table::
   :header-rows: 1

   * - class
     - top
     - slices (four places)
   * - adder outputs (``FAx1`` CON or SN) on a net without a load
     - 81
     - 68
   * - adder outputs with no net
     - 2
     - 8
   * - read bits 12 to 14, 28 to 30, 44 to 46 and 60 to 62 of the two
       list SRAMs, unused
     - 24
     - 0
   * - buffers driven by a tie cell whose output lost its net
     - 1 (old ``scan_out[8]`` driver)
     - 32 (old ``scan_out[0]`` to ``[7]`` drivers)

The tied buffers drove the scan outputs before the chains were stitched,
and stitching took their nets away. They are dead cells, eight in each
slice and one at the top, and cost no timing.

The check now runs ``report_parasitic_annotation -report_unannotated``,
counts the loads of each listed driver across the hierarchy and fails on a
loaded driver without parasitics or on a partially annotated one. An
annotation report that does not parse, or whose counts differ from its
lists, stops the run, so it can never read as zero. A measured miss is
excused by ``signoff/pending`` only when no loaded driver lacks
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - setup at SS
     - -38.2 ps, 216 drivers without parasitics, FAIL (open)
     - -38.2 ps, 0 loaded drivers without parasitics (216 without a load),
       FAIL (open)
   * - hold at FF
     - +4.4 ps, 216 drivers without parasitics, PASS
     - +4.4 ps, 0 loaded drivers without parasitics (216 without a load),
       PASS
   * - slice SPEF without one loaded net (new case)
     - not checked
     - 4 loaded drivers without parasitics
       (``u_slice0/u_maxima.cmax_index[0]$_DFFE_PP_/QN`` in each slice),
       FAIL
   * - annotation report in unknown words (new case)
     - not checked
     - "does not parse at: Found 0 partly unannotated drivers.", FAIL

West outputs, flat against the top's sign-off
----------------------------------------------

Both reports time ``west_sexp_data[84]`` from
``u_exponent.out_read[2]$_SDFFE_PP0P_`` (``west_oact_ready`` differs by
0.4 ps). The sign-off's setup report lists only its 15 worst paths, so we
timed this one again by hand in OpenROAD on the sign-off's own layout,
extraction and Liberty list; its slack equals the sign-off's +57.4 ps for
this port in ``timing/func/SS/sta.tsv``.

.. list-table::
   :header-rows: 1

   * - component (ps)
     - flat check
     - top's sign-off
   * - launch clock at ``u_exponent.out_read[2]``
     - 698.8 (late)
     - 702.2 (late)
   * - data path to the pin
     - 350.6
     - 349.4
   * - data arrival
     - 1049.4
     - 1051.6
   * - reference register of the output delay
     - ``u_slice3/u_acts.g_slot[0].g_token[0].acts_q[67]``
     - ``g_stats[1].u_stats.port_wdata[59]``
   * - clock at the reference register
     - 590.2 (early)
     - 699.1 (late)
   * - clock reconvergence pessimism
     - +10.9
     - 0.0
   * - uncertainty, output delay
     - -25.0, -435.0
     - -25.0, -435.0
   * - data required
     - 1011.1
     - 1109.1
   * - slack
     - -38.2
     - +57.4

From ``build/checks/flat/setup_SS.rpt``::

     590.2 1460.2   clock network delay (propagated)
     -25.0 1435.2   clock uncertainty
      10.9 1446.1   clock reconvergence pessimism
          1446.1 ^ u_slice3/u_acts.g_slot[0].g_token[0].acts_q[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -435.0 1011.1   output external delay

The budgets count from the register nearest the mean clock arrival, which
the constraints choose over every register that the session holds. The top
alone holds its own 11,582 registers (mean 651.5 ps without derates). The
flat link also holds the slices' 40,184, which arrive 23.9 ps earlier on
average, so its mean falls to 632.9 ps and the nearest register is one in
slice 3, behind ``clkbuf_1_1__f_clk`` on the east half of the top's tree.
The west launch register hangs on the west half, so the two clock paths
share only the root buffer. The budget then loses 40.4 ps of reconvergence
credit (10.9 against 51.4 ps with the top's own reference, which shares
seven stages) and starts 20.0 ps earlier (590.2 against 610.2 ps). This is
the cause of the flat miss. With the top's reference register forced into
the flat link, the path gives +22.2 ps, exactly the top alone on the same
extraction.

The top's registers sit 421.6 ps behind the slices' clock pins (651.5
against 229.9 ps, the pins' arrival in the top alone), close to the slice view's ``max_clock_tree_path`` at SS (425.0
ps at 40 ps input slew, 384.6 ps for the minimum), while the slices'
registers arrive 397.7 ps behind the pin. This suggests that the top's
tree balances its registers to the view's late figure rather than to the
slices' mean, which pulls the flat mean into the slices at SS. At
FF the two groups lie within 1.8 ps.

The remaining 35.2 ps between the top alone and its sign-off come from the
sign-off's timer and extraction:

.. list-table::
   :header-rows: 1

   * - step
     - slack
     - change
   * - flat check (router's timer and extraction)
     - -38.2 ps
     -
   * - flat, with the top's reference register ``port_wdata[189]``
     - +22.2 ps
     - +60.4 ps (CRPR +40.4, reference arrival +20.0)
   * - top alone, router's timer, sign-off's extraction and reference
       register ``port_wdata[59]``
     - +14.3 ps
     - -7.9 ps
   * - top's sign-off
     - +57.4 ps
     - +43.1 ps

The sign-off's timer counts an output delay from the reference register's
late arrival (699.1 ps) and gives no reconvergence credit, while the
router's timer counts from its early arrival (614.8 ps) with 41.3 ps of
credit. On these outputs the sign-off is therefore 43.1 ps more generous
than the router's timer on the same layout.

Change
~~~~~~

The top's repair stage now writes the register that its own constraints
chose (``port_reference.txt`` beside the layout), and the flat check reads
it and hands it to ``constraints/epi_top.func.sdc``, which then counts the
port budgets from that register; a session without it keeps choosing the
register nearest the mean. A copy of the constraints with ``port_wdata[189]``
as the reference had given, on the flat link of Sign-off 6's layouts:

.. list-table::
   :header-rows: 1

   * - flat run
     - before
     - with the top's reference register
   * - setup at SS
     - -38.2 ps (west outputs)
     - +4.7 ps (``west_oact_valid`` to ``u_west.oact_open[2]``)
   * - setup at SS across the slice edges
     - +12.9 ps
     - +5.6 ps (``scan_in[1]`` into slice 0)
   * - hold at FF
     - +4.4 ps
     - +9.2 ps

On the Route 7 layouts the change as committed gives, with the gate copies
(layout 3, commit e4bb913), setup at SS -26.3 ps, the same west input path
and slack as the top alone in the router, and hold at FF +8.4 ps; without
them (layout 6, commit 1773d39) setup +6.0 ps (+17.5 ps across the slice
edges) and hold +10.5 ps (+23.8 ps), both passing, with 0 loaded drivers
without parasitics (238 without a load). The west outputs pass in both.

Clock insertion
---------------

``make clock-insertion`` times the clock at every flop's clock pin, on the
router's extraction, without derates and midway between the early and late
arrival (these differ by about 3% without derates, because the timer takes
the two ends of each pin's capacitance range). Clock gates are part of the
tree. SRAM clock pins and, at the top alone, the slices' clock pins are
listed apart. Port registers are those at the end of a path from a data
input or at the start of a path to a data output (scan, reset and clock
ports left out). Release 1.3, Sign-off 6's layouts:

.. list-table::
   :header-rows: 1

   * - level, corner
     - registers
     - earliest, mean, latest (ps)
     - skew (ps)
     - port registers, mean (ps)
     - SRAM clock pins, mean (ps)
   * - ``epi_slice`` alone, SS
     - 10,046
     - 394.0, 406.3, 416.4
     - 22.4
     - 1,962, 406.0
     - 12, 410.5
   * - ``epi_slice`` alone, FF
     - 10,046
     - 215.1, 223.8, 230.0
     - 14.9
     - 1,962, 222.7
     - 12, 224.6
   * - ``epi_top`` alone, SS
     - 11,582
     - 630.4, 651.5, 711.5
     - 81.1
     - 1,283, 663.5
     - 6, 663.5
   * - ``epi_top`` alone, FF
     - 11,582
     - 335.5, 348.0, 405.5
     - 70.0
     - 1,283, 352.9
     - 6, 357.4
   * - flat, SS
     - 51,766
     - 602.5, 632.9, 711.5
     - 109.0
     - 1,799, 651.2
     - 54, 635.3
   * - flat, FF
     - 51,766
     - 330.8, 349.4, 405.5
     - 74.7
     - 1,799, 351.0
     - 54, 351.2

The slices' clock pins are reached at 229.9 ps (SS) and 128.8 ps (FF) in
the top alone. ``reg_clk`` reaches 75 registers at 262.2 ps mean, 4.4 ps
skew (SS) and 142.5 ps, 1.8 ps (FF), the same at the top alone and flat.

The latest register of the top at both corners is
``u_layer.layer_groups[0]``, the activation stream's group counter, one of
the registers clocked about 35 ps late on purpose (Foyaite-EPI
specification, "Clocks and resets"); the skew above includes those registers.

The top's sign-off gives 657.0 ps at SS (``clock_arrival_clk_func_SS_ns``),
the mean over the same 11,582 registers midway between its derated early
and late arrivals on its own extraction. The router's timer on that
extraction gives 657.0 ps too, so the 5.5 ps against our 651.5 ps is the
difference between the two extractions.

The bounds are now the specification's (Clock trees): at SS a mean of
280 ps and a skew of 40 ps for the slice, and a mean of 450 ps and a skew of
110 ps for the top's registers and flat. Release 1.3's layouts fail them at
the top (mean 651.5 ps) and flat (mean 632.9 ps); Route 7 passes them
(runs/route-7.rst). ``make clock-insertion-cases`` fails as it must on a slice
leaf (``clknet_leaf_63_clk``, 31 flops) with its resistance and capacitance
multiplied by 20 (skew 180.7 ps), on the slice extraction without that leaf's
net (one clock driver without parasitics) and on ``reg_clk``, which reaches
no slice register.

Not run and not checked
-----------------------

* The figures of release 1.3 above come from its layouts without a new
  layout stage or sign-off run.
* Each level has one extraction, so the FF figures use the same resistance
  and capacitance as SS.
* The before-and-after table of the change on Sign-off 6's layouts used a
  copy of the constraints, and at FF the SS reference register. The flat
  link was not timed in the sign-off's timer.
* Port registers are found from one path to each endpoint behind an input
  and 20 paths to each output, so a register that reaches an output only
  on a later path is missed.
