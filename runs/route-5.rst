Route 5: the clock tree's insertion and the repair stage on the routed top
========================================================================

Sign-off 4 left two misses at the top: setup at SS on 96 west input paths
(-21.5 ps) and clock slew at TT on five register clock pins (62.7 ps
against 60 ps). This series first rebuilt Route 4's flow from the
committed files (commit 49830ef) on a new build folder: the slice and the
top came out as in Route 4, the top's repair stage at -20.6 ps, TNS
-428.8 ps and hold +11.7 ps, as layout 10 of Route 4.

Reading the worst input path of that layout at SS (``west_oact_data[20]``
to the copy ``slice_oact_data[404]``), the budget counts from the clock
arrival of the reference register, 693.1 ps taken late, while the copy
captures at 627.6 ps taken early. Midway between early and late both sit
at the mean, so the 66 ps between them are the 5% derates on about 660 ps
of insertion, of which the slices' own tree is 370 to 485 ps at SS (their
timing view's clock tree path) and the top's tree brings the clock to the
slices' pins at 227 ps. The input path itself took 285 ps of buffers and
wire over the 315 um to the copies of slices 2 and 3, which the placement
had put side by side just west of slice 2. Their output paths into the
slices had 41 ps (slice 3) and 118 ps (slice 2) to spare.

Each layout below runs the top's stages with 4 threads; the router's
figure is its own setup, TNS and hold after the repair stage, and the
sign-off figures come from ``signoff run signoff/epi_top.toml --only
slack,clocks,electrical``. Layouts 1, 2, 4 and 6 are built on a slice
whose tree uses SLVT buffers, 7 and 8 on one with LVT buffers, the rest on
the released slice.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router (setup, TNS, hold)
     - sign-off
   * - 0
     - Route 4's flow, rebuilt
     - -20.6, -428.8, +11.7 ps
     - as Sign-off 4
   * - 1
     - SLVT buffers in both levels' trees: the slice's insertion at SS
       fell to 208 to 316 ps and the top's reference register to 445 ps
     - -63.3, -3,309, +12.0 ps; the slice +5.9 ps
     - slice (slack, clocks, electrical): setup +13.0 ps, hold +13.2 ps,
       all pass; top not run: the copies of slices 2 and 3 missed by
       45 and 63 ps on their inputs, with 90 to 119 ps to spare on their
       outputs, while those of slices 0 and 1 gained 37 and 20 ps
   * - 2
     - as 1, each copy of slices 1 to 3 no further east than halfway from
       the pins to its slice's activation pins
     - -10.9, -16.3, +12.1 ps
     - setup -16.4 ps (23 ends); port skew 44.9 ps at SS (limit 43.5, 30
       of 1,286 port registers); clock slew 76.8 ps at one pin 48 um from
       its leaf; slew at 19 pins (0.41 ns); hold +11.8 ps
   * - 3
     - Route 4's RVT trees with layout 2's copies
     - -111.1, -25,400, +5.4 ps
     - not run: every port path about 105 ps short
   * - 4
     - as 2, the activation stream's slot registers (``groups_left``,
       ``beat_count``, ``slots_used``, ``west_oact_ready``) at the band's
       west end with the table registers
     - the repair stage's route left one marker and extraction refused
       the layout; with up to two further router calls: -53.9, -515.1,
       +7.0 ps
     - not run: only copies of slice 3 missed
   * - 5
     - the SLVT slice under a top with RVT buffers, copies as in 2
     - stopped after detailed routing at -353.5 ps
     - not run: a chain of BUFx2 on the table data path
   * - 6
     - as 4, copies at 0.4 of the way; repair stage sizing drivers from
       0.29 ns of slew and buffering far clock registers
     - -43.0, -138.6, +8.6 ps
     - not run: an internal path of the scale unit missed by 43 ps and
       the copies of slice 3 on both sides
   * - 7
     - LVT buffers in both levels' trees (the slice's insertion 298 to
       377 ps), Route 4's placement, repair stage as 6
     - -91.0, -5,178, -0.5 ps
     - not run: six hold buffers on each table input path
   * - 8
     - as 7 with layout 6's placement
     - detailed routing -15.0 ps; repair stage -59.7, -186.6, +11.6 ps
     - not run
   * - 9a
     - layout 0's route; repair stage as 6, far clock registers buffered
     - -50.1, -484.3, +6.7 ps
     - not run: the selection took a clock gate's clock pin too, and its
       buffer delayed six registers by 62 ps
   * - 9b
     - as 9a without the far-register buffers; gates of near-critical
       paths to their SLVT twin on the extracted layout
     - -14.7, -303.9, +11.6 ps
     - not run
   * - 9c
     - as 9b, each group of far registers hung on a copy of its leaf
     - -19.5, -481.5, -0.5 ps
     - not run: a single far register's copy moved the long wire ahead
       of itself and its hold failed
   * - 9d
     - as 9c, a copy made only where the leaf's input net passes within
       15 um of the registers (commit 5d880f9)
     - -19.9, -481.9, +11.7 ps
     - setup -22.5 ps (84 ends, 0.757 ns); clock slew, port skew, slew
       and hold (+11.1 ps) pass
   * - 9e
     - as 9d, each failing first register moved to a nearby leaf of the
       same gate up to 25 ps later
     - -19.9, -487.6, +11.7 ps
     - not run: 15 registers moved, but within 20 um of the worst ones
       no leaf came more than 10 ps later than their own
   * - 10
     - the LVT slice of layout 7 under the top of layout 9d (RVT tree)
     - detailed routing -190.9 ps; repair stage -120.2, -13,960, +7.9 ps
     - not run: every west input path 60 to 120 ps short

The SLVT swap alone, on layout 0's routed and extracted top with no wire
changed, took the router's setup from -20.6 to -14.9 ps (126 gates; 40
kept for hold in the first round and 13 in the second) with hold
unchanged. In layout 9d the swap runs after the other repairs have been
routed and extracted, and that layout ends at -19.9 ps.

Findings
--------

* The derates' share falls with the insertion: with SLVT trees (layout 2)
  the copies of slices 0 and 1 gained 37 and 20 ps and the top came within
  16.4 ps at sign-off. The requirements bar every SLVT clock buffer, so
  these trees are not used; the approved list as applied bars the SLVT
  clock inverters by name, and a tree of SLVT general buffers would pass it
  while breaking the rule that it states. LVT trees (layouts 7 and 8)
  lower the slice's insertion by about 110 ps, but their top layouts
  (layouts 7, 8 and 10) missed by 60 to 120 ps on hold buffers and long
  input paths.
* Where the copies of slices 2 and 3 stand moves 80 to 90 ps between their
  input and output paths; the repair's buffering of the 128 input bits
  over 200 to 300 um varies by 50 ps between layouts that differ only in a
  few hundred cells, more than any of the placement changes gains.
* The clock slew miss came from five registers 40 to 45 um from their
  leaf, whose slew no larger driver mends. A copy of the leaf among them
  (layout 9d) closes it at the sign-off without moving their clock time.
* Useful skew by leaf is exhausted: the leaves near the failing first
  registers arrive within 10 ps of each other, and the registers already
  sit 13 ps after the mean.

Layout 9d's flow is committed (5d880f9) and is the flow of Sign-off 5.
The top's setup row stays in ``signoff/pending`` with these figures; what
would close it is structural: a lower insertion within the approved cells
(the slice's tree, which sets the top's, is 370 to 485 ps at SS) or a
budget that counts from the early mean.
