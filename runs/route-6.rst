Route 6: the west inputs closed on the routed top
=================================================

Sign-off 5 left one miss at the top: setup at SS on 84 west input paths,
-22.5 ps (TNS 0.757 ns), mostly ``west_oact_data`` to the activation copies
of slices 2 and 3. This series starts from Route 5's flow rebuilt on a new
build folder from commit 2752c80; the slice and the top came out exactly as
in Sign-off 5 (the top's repair stage at -19.9 ps, TNS -481.9 ps, hold
+11.7 ps), layout 0 below.

The router's failing-path report on layout 0 (``report_failing_paths``,
SS) breaks the worst path, ``west_oact_data[36]`` to copy 292, into 72 ps
of clock skew against the reference (the derates' share), 31 ps of setup,
22 ps of logic and 262 ps of buffers and wire over 332 um, 766 ps/mm,
against 334 ps/mm for the best wires over that distance. The copies'
outputs into the slices had 44 ps (slice 3) to 124 ps (slice 2) to spare,
and the copies of slice 0 232 ps.

Layouts 1 to 10 were run on the flow of commit 2752c80 with the changes in
their rows; layout 11 is commit 72dc2b9. Each layout runs the top's stages
with 8 threads; the router's figures are its own setup, TNS and hold after
the repair stage, and the sign-off's come from ``signoff run
signoff/epi_top.toml --only slack,clocks,electrical`` unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router (setup, TNS, hold)
     - sign-off
   * - 0
     - Route 5's flow, rebuilt
     - -19.9, -481.9, +11.7 ps
     - as Sign-off 5
   * - 1
     - the router's routed repair loop (re-routes late long nets on faster
       layers, repairs, routes and extracts in rounds) after layout 0's
       repair stage, default price of speed
     - -15.2, -23.0, +11.6 ps
     - not run; worst end ``scan_in[0]`` to slice 0 (-15.2 ps)
   * - 2
     - as 1 with a price of 30 per 1% of period, long late nets up to four
       times as wide, high effort, more rounds
     - -12.9, -16.5, +11.8 ps
     - setup -11.2 ps (9 ends, 0.031 ns): ``scan_in[0]``, two copies of
       slice 3 (-5.0 ps) and the group counter (-2.7 ps); clocks and
       electrical pass, hold +11.5 ps
   * - 3a
     - ``scan_in[0]`` in the floorplan on the west edge at the band's top,
       among the west pins
     - route -147.5 ps, repair stage -135.8, -9,669, +6.9 ps
     - not run: the global placement changed and put the copies of slice 3
       140 ps short
   * - 3b
     - the pin placed above the band before the other pins
     - detailed routing left 41 shorts, which the extraction refused
     - not run
   * - 3c
     - the pin moved after the other pins were placed
     - placement +28.0 ps against +41.0; route -305.0 ps; repair stage
       -155.0, -14,065, +11.4 ps
     - not run
   * - 4
     - layout 0's floorplan and placement; ``scan_in[0]`` moved to the west
       edge in the repair stage with its two buffers; routed loop as in 2
     - -9.0, -141.7, +11.7 ps
     - setup -15.8 ps (68 ends on the copies), slew over 0.32 ns at five
       pins (0.354 ns)
   * - 5
     - as 4, the west inputs' nets and their repeaters' (1,201 nets) kept
       to M5 to M7 from global routing on
     - global route -401.3 ps, route -114.7 ps (902 ps/mm on the worst
       path)
     - not run; dropped
   * - 6
     - as 4, the copies of slices 1 to 3 (384) on a buffer of their own
       behind each leaf, about 35 ps later
     - stopped: 96 hold misses before routing, 3,478 router violations in
       its first pass, routed loop at -53.3 ps
     - not run
   * - 7
     - as 6 for the copies whose input was within 10 ps of a miss and which
       had 45 ps of output and hold slack (88 copies, 16 buffers)
     - -0.1, -0.1, +11.7 ps
     - setup -3.0 ps (3 ends, copies left on their leaf); electrical
       passes; port skew 63.6 ps at SS (72 of 1,286 port registers) and
       46.3 ps at TT against 43.5 ps
   * - 8
     - as 7 within 25 ps (164 copies)
     - -2.6, -2.6, +10.7 ps (``scan_in[2]``)
     - not run
   * - 9
     - every copy of slices 2 and 3 with 45 ps of hold slack (243 of 256,
       17 buffers)
     - -3.0, -3.0, +10.2 ps: ``scan_in[2]``, whose BUFx2 before slice 0
       kept a don't-touch mark from an earlier stage
     - not run
   * - 10
     - as 9, drivers of slice input pins with under 15 ps of setup slack
       lose such a mark and get the next drive
     - -2.3, -4.3, +10.7 ps (the group counter on ``west_oact_valid``,
       with 200 ps to spare on its outputs)
     - not run
   * - 11
     - as 10 with the group counter's 14 registers on the late leaves, hold
       guard 40 ps (265 registers, 5 copies kept, 21 buffers)
     - +4.6, 0.0, +11.7 ps
     - see below

Findings
--------

* The routed repair loop closes most of the west inputs' wire delay that
  the stage's own repairs leave, but not the derates' share: the copies of
  slices 2 and 3 still need time from their outputs.
* Useful skew by a buffer of their own behind each leaf gives that time at
  about 35 ps, beyond the 43.5 ps port skew window around the mean; the
  sign-off lists these registers as clocked apart for pin timing
  (``[[timing.offset]]``), and the rest of the port registers stay within
  the window.
* The top's global placement answers any change of the pins with a new
  draw (layouts 3a to 3c), so ``scan_in[0]`` moves in the repair stage on
  the routed layout, with its buffers, and the rest of the layout keeps
  Route 5's placement and routing.
* Layers by net (layout 5) made the west inputs slower, not faster.
