Design review
=============

The plan was reviewed before design work against the requirements alone,
looking for faults in ordinary operation, at limits, errors and mode
changes, and against the budgets. Each finding below was worked as a
concrete case, the plan was changed, and the last column names the test or
run that covers it. Severity is critical where the block would give wrong
results or lose data, and major where a target would be missed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - critical
     - A credit returned at the staging write gives a loop of 17 to 18
       cycles against 15 credits, so the array sends 0.73 to 0.89 beats a
       cycle. Lanes that stall on a late activation beat drop beats already
       sent on credit, and gaps in valid push a word's first beat past 15
       cycles.
     - No stall after the port register. A credit is a reserved place,
       returned as a beat is taken (loop about 4 cycles), and held back until
       beat n + 15 has its activations and lies in the layer. At most six
       stages after the port register, the eighth value written straight
       from stage 6 (beat 0 at 14 cycles). A partial word is written by its
       first beat's 15th cycle and again when complete.
     - Bench runs ``test=workload``, ``test=sustain256`` and
       ``test=sustain32`` (16.000 beats in and out a cycle) and
       ``test=small`` (random gaps in valid); latency check ``make latency``
       on every beat of eight layers with gaps in valid and in the
       activation stream (at most 15 cycles).
   * - R2
     - major
     - The outlier-weight SRAM (218 ps typical, 240 ps derated) drives the
       stage-1 multipliers, and the token's 4:1 activation select comes from
       rows 200 um away: about 967 ps against 870.
     - Column word and outlier weights read two beats ahead and registered;
       activations and input scales registered beside each lane.
     - Placed timing of the slice at SS, +28.3 ps (run record Placement 2).
   * - R3
     - major
     - Slices plus band fill a 662 x 331 um die exactly, leaving no room for
       the north strip, and the scan pins of slices 0 and 3 face the die
       edge.
     - Outline derived from its parts, 666 x 336 um with a 5 um strip and
       2 um edge margins; slice scan pins on the south edge, stitched in the
       band.
     - Floorplan check ``scripts/check_floorplan.py`` in CI (outline, strip,
       channels, pin sides, chains).
   * - R4
     - major
     - At N = 32 a group's results follow the previous group's with no gap,
       so group g + 1's reciprocal can overwrite group g's while g still
       drains.
     - Full rate for N from 32 to 4096; reciprocals double-buffered in each
       slice; the overrun flag is checked never to rise.
     - Goals on the minimum throughput over the sustained runs at N = 4096,
       256 and 32; ``ERROR.overrun`` read at the end of every run.
   * - R5
     - major
     - At about 2 W/mm2 one feed point a bump gives about 3.4% drop, a wide M7
       strap covers reserved tracks, and M6 and M8 both run horizontally, so
       stubs join nothing unless aligned.
     - Drop split 0.5% slice and 2.5% top; bumps at 50 um or less per rail
       with feed points over each pad; M8 straps over the slice M6 pin
       straps, joined by V6 and V7 stacks on free M7 tracks.
     - ``signoff`` ir at both levels with the stated sources; floorplan
       check that the reserved M7 tracks are empty.
   * - R6
     - major
     - A core reset after the core has raised its acknowledge but before the
       register side sees it clears the read data, so ``reg_ack`` carries 0.
     - Handshake data registers have no reset; the read data register loads
       only with the core's answer; the core clears its acknowledge only
       after seeing the request low; no read side effects; the outcome of a
       reset in each phase is specified.
     - Bench run ``test=resets`` (``rst_n`` and ``reg_rst_n`` in each cycle
       of a register transfer), which reads only ``ALPHA``, a register the
       reset clears, and bench run ``test=reset_reads`` (``STAT_DATA`` reads
       met by a core reset 16 to 28 ns after the request), which takes only
       the value from before the reset or from after it (``make
       bench-assertions bench-lanes``, at LANES = 2, 3 and 4).
   * - R7
     - major
     - A synchronous reset never reaches flops behind a functional clock
       gate whose enable is low or unknown, so outputs stay unknown after
       reset.
     - Each functional clock gate takes its domain's synchronized reset into
       its enable; the minimum reset length counts it.
     - Reset check ``make xprop`` (four-state, no unknown control output
       after both resets at their minimum length). Gate-level runs from
       random starts are not run yet.
   * - R8
     - critical
     - After reset the array, holding 15 credits, sends beats while the
       slices are still in reset or before start, and the column counters
       lose step for the whole layer.
     - The array's credit count resets to zero; the 15 initial credits are
       granted after reset and start; credits stop at the layer's last beat.
     - Bench run ``test=resets`` (a beat offered in the first cycle after
       each reset) and ``test=layers`` (no beat lost or taken early).
   * - R9
     - critical
     - The exponent write-back and the next layer's table load hit the same
       column words in the same window, so one of them is lost; a slow
       exponent stream reads a bank that a same-parity layer already tracks
       into.
     - Exponents of a pass apply from the layer's next pass. The write-back
       finishes before table loads are taken; start is refused while its
       bank is still streaming.
     - Bench run ``test=layers`` (back-to-back table loads, stalled
       ``west_sexp_ready``, refused start), checked against the model.
   * - R10
     - major
     - No input carries the token's input scale, so the side term is mixed
       with unscaled main terms (1000 x 0.01 + 0.5 gives 10.5 where 1.5 is
       right).
     - The activation stream carries a fifth beat a group with the four
       tokens' BF16 input scales, multiplied into the column factor in
       stage 1.
     - Model tests ``tests/test_arith.py``; every bench run uses distinct
       token input scales.

Second review
-------------

A second reading of the plan, again against the requirements alone, gave
six more cases. Each was worked on the design as it stood: a directed test
was added first, and the design was changed only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11
     - critical
     - The plan held back only returned credits. With a late activation
       stream the array spends the first 15 credits on beats whose
       activations and input scales are not yet in the slices, and a layer
       of 8 beats leaves the array 7 credits for the next layer.
     - Already so in the design: every credit, the first 15 included, waits
       for its group's fifth activation beat and stops at the layer's last
       beat. The specification and the interface note now say so.
     - Bench run ``test=credits`` (layers of 8 beats back to back, and
       activations 3 to 60 cycles late, every credit checked against the
       layer and its group).
   * - R12
     - critical
     - A table load into the statistics bank whose exponents still stream
       west changes the weight maxima under the stream, so the loader folds
       wrong exponents.
     - A weight-maxima word for a bank that is streaming, or waits to
       stream, stays in the west port register with ``west_tbl_ready`` low
       until that stream ends; the loader must keep taking exponents
       meanwhile.
     - Bench run ``test=streams``, layers 3 to 7 (failed before the fix,
       with 29 exponent beats read as zero).
   * - R13
     - critical
     - The next layer's N, ALPHA and outlier list, written and started
       while the loader stalls the previous layer's stream, change the
       exponents still to be streamed.
     - Already so in the design: at end the exponent unit copies N, ALPHA,
       the bank and the list, and the write-back and the whole stream use
       the copy.
     - Bench run ``test=streams``, layers 5 and 6 (stall after 100 of 256
       beats, every setting changed, all beats compared).
   * - R14
     - major
     - One outlier count serves the dot product of layer L and the output
       list of layer L + 1, which can differ.
     - Already so in the design: ``OUTLIERS`` counts the layer's own
       dot-product terms, and list positions carry their own empty flag.
     - Bench run ``test=outliers``, layers 3 and 4 (8 outliers with 2
       listed channels, then 2 with 6); model test of the flags.
   * - R15
     - critical
     - The plan did not say whether the statistics are taken before or after
       smoothing; with folded weights the exponent would alternate between
       passes.
     - Column maxima are taken before the smoothing exponent is applied, and
       the loader supplies the weight maximum before folding.
     - Model tests of three passes with folded exponents; bench run
       ``test=streams``, layers 0 to 2; the slice unit test compares column
       maxima with the unsmoothed values.
   * - R16
     - critical
     - The plan rewrote a gapped word at its first beat's 15th cycle and
       then only when complete, so a later beat of the word could wait 42
       cycles.
     - Already so in the design: the drain times the oldest value not yet
       written and rewrites the word when it reaches its limit. The lane
       pipeline text now says so.
     - Slice unit test, gapped run (the case's pattern and five random
       ones, every value within 15 cycles); ``make latency`` layers 8 to 10.

Review of the revision at closure
---------------------------------

The revision that keeps the statistics by slice and sets the outline at
about 2:1 was read once against the requirements. Each finding was fixed in
the plan before the RTL and floorplan were changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R17
     - critical
     - A weight-maxima word (channels 8w to 8w + 7) fills half a row in each
       of two statistics SRAMs, and the macro has no write mask. Word 0 and
       then word 2 write row 0 of SRAM 0 whole, so the second write zeroes
       the maxima of channels 0 to 3, and a three-deep read-modify-write
       reads the row before the first write lands.
     - Half rows are merged by read-modify-write, with forwarding from the
       merged row and a same-row interlock against tracking and the next
       word. An SRAM takes at most one word every other cycle; the
       interface states the pace and ``west_tbl_ready`` holds it. The hold
       for a streaming bank covers both SRAMs of a word.
     - Bench run ``test=tables``: words in order, in reverse, scrambled and
       to one row on consecutive cycles while the other bank streams, with
       every channel's exponent compared with the model; the assertions
       ``updates_spaced`` and ``write_before_merge`` of the statistics unit.
   * - R18
     - major
     - Slice origins lie on 2.16 um rows, so a band of 99 um is 97.2 or
       99.36 um, and with 62% slices and 2.16 um edges 99.36 um gives
       1.896:1. Between 62% and 1.9:1 the slice width has about 0.9 um,
       less than routing adds.
     - Band at most 97.2 um (360 rows); the east and west edges are the
       free term, widened on the 0.432 um grid until 1.9:1.
     - Floorplan check (``make check-floorplan``): aspect 1.9 to 2.1,
       utilization and channels, with a failing case of an outline outside
       the range (``tests/test_check_floorplan.py``); the die-area goals of
       the sign-off at both levels.
   * - R19
     - major
     - A row read gives a unit two blocks at once, but the slice takes a
       write-back beat with no ready and reloads its address each beat, so
       a second beat one cycle later lands block 0's exponent in block 1's
       word.
     - Each unit paces write-back at one block every four cycles a slice,
       with a holding register for the second block of a row.
     - Bench run ``test=tables``, whose 4096-column layers show every column
       word's exponent after write-back; the assertion
       ``writeback_spaced`` in the statistics unit.
   * - R20
     - minor
     - The mapping (c mod 16) div 4 holds only at LANES = 4; at LANES = 2
       channel 8 would go to the SRAM under slice 2.
     - Channel c maps to slice (c mod L) div LANES, with L = 4 x LANES.
       At LANES = 3 a statistics unit works by column block and the
       exponent unit packs four blocks into three west beats; start refuses
       N above 256 L. The mapping of every west beat and table word is in
       the interface note (Lane counts).
     - Model tests of the mapping at LANES = 2, 3 and 4, which fail on the
       old formula; ``make elaborate-lanes`` at LANES = 2, 3 and 4; the
       bench at LANES = 4; ``make equiv-rtl`` (LANES = 4 equal to a40912a at
       both levels); synthesis at LANES = 2, 3 and 4 (Lanes 2).
   * - R21
     - minor
     - An upright 256x256 SRAM has its pins on a long edge, facing east or
       west, so it cannot face the slice above it.
     - Upright, pins facing the statistics logic beside it.
     - Floorplan check of the statistics SRAMs' orientation and pin side,
       with failing cases; the placed picture ``doc/epi_top_placed.png``.

Clock trees
-----------

The clock plan (specification, Clock trees) was reviewed the same way before
its scripts, against the requirements and the plan alone, with stage delays
from the kit's tables and Elmore wire delays (about 15 ps of error).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22
     - major
     - The clock plan does not say what the port delays count from. Counted
       from the clock pin, an output register at a 450 ps insertion leaves
       about -150 ps on every output.
     - The budgets count from the mean clock arrival at the registers (the
       constraints' reference register); the clock section now says so.
     - The sign-off's slack and port skew at both levels; ``make flat-
       timing`` (Sign-off 7).
   * - R23
     - major
     - Double width and spacing on M7 trunk wires beside the reserved every-
       third tracks leave no legal spacing, and a 0.064 um width is off the
       kit's width list.
     - The rule keeps the default width and doubles the spacing on M6
       only. M7 keeps its own spacing: doubled, it reached the blockage of
       the reserved track beside every free one, no M7 track could take the
       trunk, and its vertical runs went on M5. The legal width of 0.16 um
       was tried and made the trunk detour (Route 9, layout 11).
     - Sign-off 17: the trunk of release 1.8's routed top had 2,869 um on
       M5, 5,469 um on M6 and none on M7; under the rule on M6 only it has
       15 um on M5, 5,345 um on M6 and 3,069 um on M7. The sign-off's DRC
       of the top passes (Sign-off 17).
   * - R24
     - major
     - A gate copy per 30 um square can drive up to about 450 flops, so a
       gated branch needs several leaves behind the gate and can exceed the
       slice's 280 ps bound (291 to 333 ps modelled).
     - The copies were dropped, because the equivalence checks found no
       partner for the flops behind them; the slice's tree measures a mean
       of 250.5 ps and a skew of 16.7 ps.
     - ``make clock-insertion`` (slice bounds 280 ps mean, 40 ps skew at SS),
       Route 7.
   * - R25
     - minor
     - The 450 ps target does not follow from the slice's 280 ps bound and
       the top's 170 ps to the slice pins (457 to 465 ps).
     - The specification derives the target from the slice's measured mean.
     - ``make clock-insertion``: top's registers 461.3 ps at SS (Route 7),
       listed as a miss in ``signoff/pending``.
   * - R26
     - major
     - The top's registers are balanced at SS, but at FF the slice's wire
       share scales less, so the slice's registers come about 19 ps later and
       top-to-slice hold can miss by 10 to 20 ps.
     - None in the plan; hold is repaired at FF on the slice's FF timing view
       at the top.
     - ``make flat-timing`` hold at FF, +10.5 ps (+23.8 ps across the
       slice edges, Route 7); the sign-off's hold at FF.
   * - R27
     - major
     - Scan shift hold at FF: QN to SI hops between gate copies, into the
       late group and from the top's last flop into slice 0 can miss by up to
       20 ps.
     - The top's flow repairs hold with the scan enable free, and the sign-
       off times the shift mode at FF.
     - The sign-off's shift-mode hold at both levels; ``make scan-flush``
       (Sign-off 7).
   * - R28
     - major
     - A reset of the core alone during a register transfer can repeat the
       transfer or leave the two sides waiting, and the plan does not give
       the outcome.
     - None needed. The interface note gives the outcome in each phase (a
       core reset after the access and before the acknowledge makes the
       access again, with one ``reg_ack``); the review had the
       specification only.
     - Bench run ``test=resets``, which resets each domain across every
       phase of a register transfer.
   * - R29
     - minor
     - 'Every flop resets synchronously' contradicts the holding registers
       without reset.
     - Text corrected.
     - Specification, Clocks and resets.
   * - R30
     - minor
     - Under average wire values the activation copies would meet the west
       budget without the late leaves, which then cost hold at FF and 35 ps
       of the slices' input budget.
     - Kept: on a Route 7 layout the copies of slice 3 missed by 27.0 ps
       even on the late leaves.
     - Route 7; the sign-off's hold at FF.
   * - R31
     - minor
     - Registers in squares with fewer than 8 join the gate's largest group,
       which may stand in the other channel 76 um away.
     - Moot once the copies were dropped.
     - ``make clock-insertion`` skew at SS, 16.7 ps for the slice (Route 7).
   * - R32
     - minor
     - The plan said M4 is three times as resistive as M5 and an LVT stage a
       third faster; the kit gives M4 and M5 nearly equal resistance and LVT
       about a fifth faster. An SRAM clock pin loads a leaf like about 50
       flop pins.
     - Text corrected, and the SRAM load stated.
     - Specification, Clock trees.

Review of the hold fixes
------------------------

The hold fixes of Hold 2 were worked by a reviewer who had no part in
them, against the requirements, the trace of Hold 1 and the changed flow
and constraints, on layout 15 of that series at FF in function and shift
mode and at SS. Every hold class passed there (slice worst 11.1 ps, top
13.7 ps, SRAM inputs 26.5 ps and 21.1 ps). The chains matched their lists
with the same first and last flops, inversion parity and no chain ending
on a synchronizer's first stage; every flop, gate and SRAM kept the clock
gate above it; the SRAM guard stays in the layout's session while
sign-off checks 8 ps; no SRAM path lost setup (worst +135.8 ps and
+201.3 ps). The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R33
     - major
     - The top missed setup at SS from ``scan_in[2]`` to slice 0 by 8.5 ps:
       the register that the port budgets count from moved 48 ps later
       with the deeper slice tree.
     - ``scan_in[2]`` moves to the west edge beside slice 0 on every
       layout, as ``scan_in[0]`` does; the floorplan check expects both
       there.
     - Hold 2, layout 17 (router +12.9 ps); Sign-off 13's slack.
   * - R34
     - major
     - The top still pads hold before routing: the router's setup repair
       runs a hold pass of its own (2,500 of layout 15's 4,354 buffers),
       and chains on the slices' outputs meet hold 13 to 17 ps past the
       margin without their buffers.
     - No option turns that pass off; a routed removal of such chains
       (layout 18) found 12. The top's share stays open in
       signoff/pending (hold-buffers-epi_top).
     - ``scripts/hold_trace.tcl`` on layout 17.
   * - R35
     - minor
     - The scan order holds on the clock stage's estimates only: on the
       routed top 96 shift pairs capture more than 20 ps after their
       launch (up to 112.6 ps, on the west table leaves), and the
       specification said never.
     - Specification corrected; the routed shift paths keep their hold
       buffers (295 at the top, 156 in the slice).
     - ``scripts/hold_trace.tcl`` on layout 17.
   * - R36
     - minor
     - A commit message gave the trial layout's 2,357 and 3,936 hold
       buffers, which the candidate layout does not have.
     - Hold 2 gives each layout's own figures.
     - Hold 2.
   * - R37
     - minor
     - The SRAM clock buffer's comment put every SRAM clock pin on the
       west edge; mirrored SRAMs have it on the east edge, and
       legalization moved those buffers 1.2 to 4.0 um.
     - Comment corrected; no timing effect was seen.
     - Sign-off 13's clocks and electrical checks.
   * - R38
     - minor
     - Stitching again left one inverter in the slice (``_068827_``)
       without a load, because the cleanup removes only buffers.
     - Not changed in release 1.7, where it would move the slice's
       layout; listed as open.
     - None.

Not covered: no layout was made at LANES = 2 or 3. The project's bench
runs at LANES = 2 and 3 as well as 4 (``make bench-lanes``), but the
sign-off's bench, coverage and mutant checks run it at LANES = 4 only.
