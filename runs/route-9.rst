Route 9: the top's trunk on its layers, and the late copies of slice 3
======================================================================

Release 1.5 (Route 7's layout 8) clocks the top's registers at a mean of
461.6 ps at SS without derates against the 450 ps that the Foyaite-EPI
specification ("Clock trees") aims at, with a skew of 115.6 ps at the top
and 131.0 ps flat against 110 ps. Route 8 found the top's tree balanced to
the slice view's insertion. This series looks at the wires of the top's
tree. Every layout below starts from release 1.5's top placement (the
placement stage's inputs are unchanged, so the placement is the same) and
redoes the clock stage and all that follows at 8 threads, unless it says
that only the repair stage was redone. Arrivals are those of ``make
clock-insertion`` (SS, no derates, routed parasitics) unless marked as the
tree builder's estimates.

Where the routed tree loses time
--------------------------------

The stage outputs on the way from the clock port to slice 0's pin, in
layout 8, at the clock stage (estimates) and routed:

.. list-table::
   :header-rows: 1

   * - stage
     - estimate (ps)
     - routed (ps)
     - net after it
   * - root, BUFx24 at the port
     - 33.1
     - 32.4
     - 94 um, 1.91 kOhm, 15.2 fF
   * - level 1, BUFx16f
     - 68.2
     - 83.6
     - 189 um, 2.74 kOhm, 30.6 fF
   * - level 2, BUFx12f
     - 100.9
     - 131.8
     - 71 um
   * - level 3, BUFx16f
     - 133.0
     - 171.9
     - 133 um
   * - leaf, BUFx12f
     - 160.1
     - 206.2
     - 22 um to the slice pin

Each long net comes 8 to 16 ps slower once routed. The nets of the trunk
carried the double-width rule of release 1.4, but every one of their
segments was written with ``TAPER`` (the default width and spacing): a
width of 0.064 um is off the kit's width list for M6 and M7, whose legal
widths are 0.032, 0.16, 0.288 um and up. The trunk ran 3.36 mm on M5 and
5.28 mm on M6 and none on M7, so the root's 94 um vertical run sat on M5 at
20 ohm/um. Design review R23, which said that the rule was kept where it
fits, was wrong and is corrected.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - 11
     - trunk rule at the next legal width, 0.16 um on M6 and 0.12 um on M5,
       spacing 0.072 um, trunk nets on M5 and M6
     - the rule was applied, but the level-1 net detoured to 326 um (189 um
       before) round the band's crowded north edge; after detailed routing
       the slice pins stood at 213.5 to 240.2 ps (196.2 to 203.5 ps in
       layout 8 at the same stage) and the top's registers at 518.9 ps
       (468.6 ps); stopped in the repair stage
   * - none
     - own trunk to the slice pins (clock stage only, estimates): a BUFx24
       over the port on the band's north edge and one between each pair of
       slices, the builder balancing the registers against it
     - the builder moved its own root from the port to the band's edge, so
       the pins came at 158 to 159 ps against 161 to 162 ps; with the
       trunk's root at the port instead, its 250 um span gave a slew of
       252 ps and pins at 193 to 196 ps. Not laid out
   * - 12
     - trunk rule at the default width with double spacing on M6 and M7,
       and M6 to M7 as the trunk nets' layers
     - rule applied; top mean 448.8 ps, skew 122.1 ps, flat mean 441.3 ps
       and skew 122.1 ps, slice pins 194.9 ps; router setup -17.3 ps
       (below)
   * - 13
     - layout 12's routed top, repair stage only: slice 3's activation
       copies behind two late buffers
     - router +15.1 ps, hold +10.2 ps; mean 449.7 ps, skew 118.0 ps; the
       sign-off's slack and clocks passed (setup +5.1 ps at SS, hold
       +9.9 ps at FF) and electrical failed on one scan-enable net (below)
   * - 14
     - layout 13 with the tree builder's own gate copies (127 copies)
     - mean 483.9 ps, skew 184.3 ps, router -18.2 ps; dropped
   * - 15
     - layout 13's routed top, repair stage only: drivers sized for the
       scan enable's slew keep their size
     - router +15.8 ps, hold +10.2 ps; mean 449.1 ps, skew 113.7 ps, flat
       mean 441.7 ps and skew 113.7 ps; Sign-off 11 below
   * - 16
     - layout 15's routed top, repair stage only: far registers more than
       3 ps after the earliest of their leaf get a copy of the leaf
     - ten copies; skew 118.9 ps, router +4.9 ps; dropped

Layout 12: the west inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's worst path ran from ``west_oact_data[124]`` to
``u_west.slice_oact_data[508]``, an activation copy of slice 3. Timed with
the derates, against layout 8:

.. list-table::
   :header-rows: 1

   * - figure
     - layout 8
     - layout 12
   * - reference register of the port budgets (launch, late)
     - 493.9 ps
     - 480.5 ps
   * - capturing register (early)
     - 458.2 ps
     - 457.0 ps
   * - data path from the port
     - 284.3 ps
     - 339.5 ps
   * - slack
     - +26.3 ps
     - -17.3 ps

The lower tree gave these paths 12 ps, but the repairs drew a slower data
path (a buffer chain that ended on a 42 fF wire into the last gate). The
failing copies had 65 to 124 ps to spare on their outputs into slice 3 and
130 ps or more of hold on their inputs, so slice 3's copies now capture
behind two late buffers, about 70 ps after their leaf, as slice 2's do
behind one (layout 13).

Layout 13: a scan-enable net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's electrical check failed on seven scan-enable pins of one
210 um net, up to 0.44 ns at SS against 0.32 ns, the configuration gate's
``SE`` among them. Its driver had been sized up to BUFx3 by the repair
stage's slew step; the routed repair that follows times with the scan
enable at 0, where the net carries no edge, and gave it BUFx2 back. The
slew step's drivers now keep their size (layout 15: BUFx6f, and the
electrical check passes).

The latest registers
~~~~~~~~~~~~~~~~~~~~

In layout 15 the top's latest registers are ``u_layer.layer_groups[0]``
and ``[6]`` at 541.0 ps, 3.6 ps over what the 110 ps bound allows above
the earliest (427.4 ps). They hang on a leaf of the layer copy's gated
branch that stands east of statistics SRAM 2 with its other seven
registers, while they stand west of it beside the branch's root. The
root's net reaches that leaf after a detour to the SRAM's south end
(input slew 138 ps), and the leaf's own net crosses back. Next come slice
3's copies at 534.0 ps. A copy of the leaf for the two west registers
(layout 16) was one of ten that the rule made, and the redrawn repairs
left another register later still.

Sign-off 11 (layout 15, working build)
--------------------------------------

``signoff run signoff/epi_top.toml`` on the build of layout 15, made by a
working copy whose flow equals commit 4da1a7e's but for comments (release
1.6 rebuilt the same top DEF byte for byte), the whole top, in 28 min. Every check of the layout
passed. The two failures belong to a run of the top alone: ``levels`` wants
the slice's own run in the same session, and the slice's power is counted
only once that run has stated it (42.8 mW is the top's own share; release
1.5's whole figure was 309.4 mW). ``runs/signoff.csv`` takes this run's cell
area, wire length and slacks ahead of the release run.

.. code-block:: text

   signoff 1.6d: epi_top (block, asap7)
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  lvs          7 of 7 items passed, 848 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1680 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail epi_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 10464, recorded as 9908.7 (within 198)
           fail power_mw: 42.789, recorded as 308.24 (within 6.16)
   figures: ... cell_area_um2=10464 wire_length_um=1.2674e+06 power_mw=42.789
            setup_slack_ns=0.008007 hold_slack_ns=0.007243 ...
   SIGNOFF FAIL epi_top (not signed off): 28 passed; failed: levels, record;
     not applicable: frozen, antenna, rebuilt, faults

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (layout 8)
     - layout 15
   * - top registers' mean at SS (no derates)
     - 461.6 ps
     - 449.1 ps
   * - top skew, flat skew at SS
     - 115.6 ps, 131.0 ps
     - 113.7 ps, 113.7 ps
   * - slice pins at SS
     - 200.3 ps
     - 195.3 ps
   * - router setup, hold (repair stage)
     - +9.9 ps, +10.4 ps
     - +15.8 ps, +10.2 ps
   * - sign-off setup at SS, hold at FF
     - +0.7 ps, +5.9 ps
     - +8.0 ps, +7.2 ps
   * - flat timing, setup at SS and hold at FF (``make flat-timing``)
     - +9.9 ps, +10.4 ps
     - +11.5 ps (+17.3 ps across the slice edges), +10.2 ps (+22.8 ps)
   * - top registers at FF: mean, skew
     - 292.2 ps, 100.4 ps
     - 285.2 ps, 98.7 ps
   * - registers clocked apart
     - 272
     - 272 (slice 3's 129 behind two buffers)
   * - hold buffers at the top (instances named by the hold repair)
     - 12,071
     - 17,892
   * - routed cells at the top (without taps, fill and decap)
     - 68,361 (SLVT 8.9%)
     - 74,419 (SLVT 8.6%)

Hold buffers
~~~~~~~~~~~~

Layout 15 carries 5,821 more hold buffers than layout 8. In both, every
hold buffer stands on a chain that ends at a slice input pin (377 chains
in layout 8, 468 in layout 15, about 32 and 38 buffers a chain), found by
following each buffer's loads in the routed database. A likely reason, not
traced path by path: the top's registers now stand 12.5 ps earlier while
the slice pins moved 5.0 ps, so the paths from the top's registers into the
slices lost hold margin, which the hold repair pads. The slice view's arcs are derated once in the view and
again at the top (Route 8), which makes these chains longer than a flat
timing would need; that pessimism is not removed here.

Not run
-------

* Layouts 11, 12, 13, 14 and 16 got no whole sign-off; layout 13 got the
  slack, clocks and electrical checks only.
* The own trunk was judged on the tree builder's estimates alone.
