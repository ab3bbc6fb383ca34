Sign-off 17: the top's clock tree on release 1.8's netlist
==========================================================

Release 1.8's top (Sign-off 15 and 16) clocked its registers later and wider
than release 1.7's, with more hold buffers and less setup at sign-off, though
the two differ only by the three RTL mends and the flow up to the routed
repair stage was the same. This record covers the trace of the cause, the
layouts that judged the mends, and the whole sign-off on the working build.
The release run is Sign-off 18.

All layouts below are of the top alone, at 6 threads, from release 1.8's
placement (``2_place`` of the release build, which the committed files
rebuild byte for byte), with release 1.7's slice, which this work does not
touch. Arrivals are those of the project's clock report: SS, without
derates, midway between early and late, over the 11,650 registers of
``clk``. A script outside the project read them register by register from
each stage's database and parasitics; on the routed layouts of releases 1.7
and 1.8 it gives the clock report's figures to the tenth.

Trace
-----

Release 1.7's top was laid out again from commit 19355d1 in a build of its
own; it reproduced release 1.7's figures (mean 475.8 ps, skew 107.3 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - mean and skew after the tree, estimated wires
     - 460.2 ps, 19.1 ps
     - 468.5 ps, 18.5 ps
   * - slices' clock pins after the tree
     - 163.6 to 169.1 ps
     - 177.2 to 183.4 ps
   * - mean and skew, routed
     - 475.8 ps, 107.3 ps
     - 492.7 ps, 123.5 ps
   * - slices' clock pins, routed
     - 169.6 to 174.7 ps
     - 177.5 to 188.3 ps
   * - root buffer of ``clk``
     - at the port (318.1, 0.3)
     - 64 um north of it (315.9, 64.0)
   * - deepest path of the tree
     - 14 cells
     - 15 cells

The mends add about 1,200 cells, 44 registers to the north credit copy and
24 to the outlier list, most of them by the band's centre. Any change of the
netlist draws the global placement anew, and the builder drew a tree of
another shape on it. It balances the top's registers to the slices'
insertion (their timing views give 277 to 294 ps from the slice's clock pin
at SS), so the whole tree follows the time at which its branches reach the
four slices' clock pins. Two things made release 1.8's tree later:

* The builder stood the root buffer of ``clk`` 64 um north of the port,
  where release 1.7's stood beside it. The port drove those 64 um of M5
  itself (24 ps at the root's input against 6 ps), and the branches to the
  slices split 20 um lower. The slices' pins came 8 to 14 ps later, and
  every register with them: +8.3 ps on the mean before routing.
* One trunk net, ``clknet_5_0_0_clk`` from (148.6, 72.9) to four buffers
  between (78.3, 95.1) and (237.5, 70.5), whose pins a 200 um rectilinear
  spanning tree joins, was routed over 333 um: 174 um on M5 and 159 um on M6.
  It crossed statistics SRAM 1, where M6 is the only horizontal layer and
  its gcells were full (capacity 5 to 7, usage one more), by going 47 um
  south and back in steps. The global route already took that way. The
  stage from its driver to the next buffer took 92 ps routed against 40 ps
  estimated, and the 2,740 registers behind it (1,598 in the statistics
  units, among them those behind statistics unit 1's statistics and path
  gates, the outlier list's 544, and the west streams' ten control
  registers) arrived 51 ps
  after the rest: +12 ps on the mean, and the late end of the skew.

No M7 wire carried any trunk net: the trunk of the routed top had 2,869 um
on M5, 5,469 um on M6 and none on M7. The trunk rule doubled the spacing on
M6 and M7, and each free M7 track lies beside a reserved one, whose blockage
the doubled spacing reaches, so no M7 track could take the trunk and every
vertical run went on M5, the pin layer of the band's ports and SRAMs.

Layouts
-------

Each row changes one thing against the row named; the figures are the
router's at the end of the repair stage and the clock report's on its
parasitics.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - mean, skew
     - setup, hold (router)
     - hold buffers
   * - 1
     - root buffers to their ports, clock nets bounded, rule as before
     - 506.0 ps before the repair stage, not finished
     - 
     - 
   * - 2
     - no trunk rule, clock nets bounded
     - 489.7 ps, 105.4 ps
     - +15.6 ps, +10.6 ps
     - 5,181
   * - 3
     - trunk rule on M6 only, clock nets bounded
     - 474.8 ps, 98.5 ps
     - +19.4 ps, +11.6 ps
     - 4,692
   * - 4
     - 3 without the bounds
     - 491.3 ps, 98.1 ps
     - +12.8 ps, +13.1 ps
     - 4,562
   * - 5
     - 3 with ``-hold_margin -1000`` on the setup repairs before routing
     - as 3 (the same layout)
     - 
     - 4,692
   * - 6
     - 3 with the root buffers at their ports
     - 455.4 ps, 105.6 ps
     - +20.7 ps, +11.3 ps
     - 4,587
   * - 7
     - 6, hold buffers from before routing taken out in the repair stage
     - 455.3 ps, 105.0 ps
     - +21.0 ps, +11.1 ps
     - 4,146
   * - 8, 9, 10
     - 7 with the repairs' hold margin at 5, 4 and 3 ps
     - 455.2, 455.2, 455.3 ps; 105.1, 105.3, 105.9 ps
     - +25.9, +26.0, +24.3 ps; +9.0, +9.8, +9.0 ps
     - 3,452, 3,327, 3,158

Layout 1 moved the root to the port under the old rule: the root's net then
ran 239 um, 97 um of it on M5, and the tree arrived 15 ps later than
release 1.8's; it was stopped after routing. With the trunk rule on M6 only
(layout 3) the same trunk net ran 198 um, 39 um of it on M7, and the branch
behind it arrived with the rest. The bounds on the clock nets' lengths are
worth 16.5 ps of mean on their own (layouts 3 and 4). With the roots at the
ports (layout 6) the slices' pins arrive at 158 to 167 ps, and the top's
registers 19 ps earlier than in layout 3.

The sign-off's slack check (``signoff run --only slack``) read layouts 7 to
10:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off setup at SS
     - sign-off hold
   * - 7 (margin 10 ps)
     - +8.0 ps
     - +10.8 ps
   * - 8 (5 ps)
     - +16.2 ps
     - +7.2 ps
   * - 9 (4 ps)
     - +22.7 ps
     - +9.0 ps
   * - 10 (3 ps)
     - +14.2 ps
     - +9.0 ps

Layout 7's worst setup path runs from ``west_oact_data[48]`` to one of slice
3's activation copies, which the repair stage clocks about 70 ps late on
purpose: its three hold buffers took 172 ps at SS. The west inputs' hold
buffers sit on the same paths that need their setup, so a lower hold margin
gives setup back. On the layouts above the sign-off read the worst hold 0 to
1.8 ps under the router, and 1.9 and 2.2 ps on releases 1.8 and 1.7.

Hold buffers
------------

The setup repairs before routing pad the hold misses that they read on the
global routes, though the flow leaves hold to the routed layout (Hold 1):
1,509 buffers on layout 6, 1,381 of them at global route, 506 endpoints with
the west inputs into the table and activation registers the most. A margin
below zero on those repairs changed nothing (layout 5): they mend what
misses. The repair stage now takes them out before its own hold repair.
Layout 10's 3,158 hold buffers stand, by the first register each reaches,
about 1,100 on the west inputs, 620 ahead of the statistics units'
write-data registers, 450 on the slices' outputs into the top's registers
and 350 ahead of output ports.

What changed
------------

* The clock stage moves each tree's root buffer to its port, keeps the trunk
  rule's double spacing on M6 alone, and holds every clock net to 1.1 times
  its pins' spanning tree plus 10 um, which the router also routes first
  (``flow/epi_top/clock.tcl``, through a new router hook).
* The repair stage takes out the hold buffers of the repairs before routing
  and aims 3 ps over the hold bound (``flow/lib/eco.tcl``,
  ``flow/epi_top/setup.tcl``).
* The port-register clock step of release 1.8 moved no register on this
  tree. It left the build and stays in ``flow/retired/`` as commit b6fa486
  runs it; without it the routed top is byte for byte layout 10.
* The ten control registers of the west streams left the sign-off's list of
  registers clocked apart, which holds the 272 that the repair stage clocks
  late on purpose.

On the working build below the trunk has 15 um on M5, 5,345 um on M6 and
3,069 um on M7. The slice's layout, rebuilt by the new flow files, is byte
for byte release 1.7's (DEF, parasitics, timing views and abstract).

The scan_in[2] step
-------------------

The repair stage had moved ``scan_in[2]`` to the west edge only when its
path into slice 0 missed setup. On layout 10 it met on the south edge and
stayed there, and the first ``make signoff`` on the working build stopped at
the floorplan check::

    FAIL pin sides: 1 pins off their edge; scan_in[2] on south, plan west

Releases 1.7 and 1.8 and the integration notes put the pin on the west edge,
so the stage now moves it on every layout. The routed top then has 3,155
hold buffers, setup +21.1 ps and hold +9.4 ps in the router, and the clock
report's mean 455.5 ps and skew 105.9 ps.

Results
-------

Whole sign-off on the working build (``make signoff
SIGNOFF_FLAGS=--record``, commit b4eafa2's flow, 44 min 24 s): ``SIGNOFF PASS
epi_slice`` (28 checks) and ``SIGNOFF PASS epi_top`` (29 checks). The own
checks before it::

  check-floorplan   slice and top: 0 failed (pin sides: 0 pins off their edge)
  check-route       slice 0 markers, setup +15.8 ps, hold +11.1 ps;
                    top 0 markers, 0 unrouted, setup +21.1 ps, hold +9.4 ps
  check-bumps       bump sources equal signoff/epi_top.bumps.toml
  scan-flush        slice 8 of 8 chains, top 9 of 9 chains pass
  equiv             slice and top: EQUIVALENT (exit 0)
  flat-timing       setup at SS +15.8 ps (+26.1 ps across a slice edge);
                    hold at FF +9.4 ps (+15.3 ps across a slice edge): PASS
  clock-insertion   slice SS mean 276.8 ps, skew 27.3 ps: PASS;
                    top SS clk mean 455.5 ps, skew 105.9 ps: OPEN (mean listed);
                    flat SS clk mean 441.3 ps, skew 120.0 ps: OPEN (skew listed)

The top's sign-off (last lines)::

    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk : 0.016426 ns (at most 0.0435),
            u_south.south_result_data[104]$_DFF_P_/CLK at 0.4448, mean 0.4613;
            0 of 1015 port registers over
            note: 272 listed registers are not held to the mean arrival
    PASS  ir           drop/VDD : 2.0819 % (at most 2.5)
    figures: ... cell_area_um2=9159.2 wire_length_um=1.1367e+06 power_mw=310.03
             setup_slack_ns=0.009214 hold_slack_ns=0.009433 ...
    SIGNOFF PASS epi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
     - Sign-off 17
   * - top registers' mean, skew at SS (own report)
     - 475.8 ps, 107.3 ps
     - 492.7 ps, 123.5 ps
     - 455.5 ps, 105.9 ps
   * - flat mean, skew at SS (own report)
     - 452.4 ps, 131.4 ps
     - 465.3 ps, 141.3 ps
     - 441.3 ps, 120.0 ps
   * - slices' clock pins, mean at SS
     - 172.1 ps
     - 183.0 ps
     - 162.6 ps
   * - top setup at SS, hold (sign-off)
     - +8.2 ps, +10.7 ps
     - +3.4 ps, +9.0 ps
     - +9.2 ps, +9.4 ps
   * - flat setup at SS, hold at FF
     - +12.9 ps, +11.1 ps
     - +5.9 ps, +10.9 ps
     - +15.8 ps, +9.4 ps
   * - port skew at SS (sign-off)
     - 16.1 ps
     - 41.3 ps
     - 16.4 ps
   * - registers clocked apart
     - 272
     - 282
     - 272
   * - top hold buffers (share of routed cells)
     - 3,267 (5.5%)
     - 5,449 (8.6%)
     - 3,155 (5.3% of 59,728)
   * - top cell area (sign-off), SLVT share
     - 9,091.2 um2, 11.7%
     - 9,500.9 um2, 13.1%
     - 9,159.2 um2, 10.7%
   * - whole block power (sign-off)
     - 307.36 mW
     - 310.28 mW
     - 310.03 mW
   * - top wire length
     - 1.160 m
     - 1.144 m
     - 1.137 m
   * - static IR drop at the top
     - 2.06%
     - 2.08%
     - 2.08%

Release 1.7's power had no SRAM power added for the IR analysis; releases
1.8 and 1.9 count 3.2 mW of it. The mutant and coverage figures are release
1.8's (28 of 30 and 19 of 20; 99.5% and 99.3%), since the RTL is the same.

Not run, or open
----------------

* The top's mean clock arrival (455.5 ps against 450 ps), the flat skew
  (120.0 ps against 110 ps), the top's setup margin (+9.2 ps against
  +10 ps) and the hold-buffer shares of both levels stay in
  ``signoff/pending`` with these figures.
* The hold margin of 3 ps leaves the sign-off's hold at +9.4 ps on this
  layout; on layout 8 the sign-off read hold 1.8 ps under the router.
* Layouts 1 to 10 were judged by the router, the clock report and (7 to 10)
  the sign-off's slack check only; the working build above is the one
  layout of these changes that ran the whole sign-off.
