Release history and closed work
===============================

This note holds the release history of Foyaite-EPI and the closed work that
the README used to list. The current targets, sizes and open items stay in
the README.

Release 1.8
-----------

**Release 1.8** (tag ``release-1.8``, commit b6fa486, Sign-off 16,
``runs/signoff-16.rst``) mended three defects of the top's RTL (an outlier
channel listed at two positions, the credit count after a beat without
credit, and a register read met by a core reset), gave the IR analysis at
least the required SRAM power and held the throughput to 16 a cycle. It gave
SIGNOFF PASS at both levels from a clean clone, with release 1.7's slice.
The top's tree on the mended netlist came out later and wider than release
1.7's: mean clock arrival 492.7 ps and skew 123.5 ps at SS (flat 465.3 ps
and 141.3 ps), setup at sign-off +3.4 ps, 5,449 hold buffers (8.6%), and
ten control registers of the west streams listed as clocked apart (282 in
all). The routed repair stage gained a step that moves port registers far
from the mean onto nearer leaves (``flow/retired/port_register_clocks.tcl``).
CI passed on a clean clone of commit 055cae4, which records the release, in
16 min 51 s.

Release 1.7
-----------

**Release 1.7** (tag ``release-1.7``, commit 19355d1, Sign-off 14,
``runs/signoff-14.rst``) gave SIGNOFF PASS at both levels from a clean
clone. It cut the hold buffers at their cause (Hold 1, Hold 2): 3,146 in
the slice and 3,267 at the top, against 7,827 and 17,892 in release 1.6,
with the top's cell area at 9,091.2 um2 (10,464) and the block's power at
307.36 mW (309.96). The top's mean clock arrival was 475.8 ps at SS, its
skew 107.3 ps, the flat skew 131.4 ps and the top's setup at sign-off
+8.2 ps. CI passed on a clean clone of commit 19355d1 in 23 min 30 s (a
first run stopped at the slice's mutants check with "Text file busy" while
the release run shared the machine) and on commit 4fd56e2, which records
the release, in 19 min 21 s.

Release 1.6
-----------

**Release 1.6** (tag ``release-1.6``, commit 7bfab50) is the current
release: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone gave
**SIGNOFF PASS** at both levels (Sign-off 12, ``runs/signoff-12.rst``). It
changes only the top's clock trunk rule and repair stage against release
1.5 (tag ``release-1.5``, commit 7c7b1bc, Sign-off 10), whose slice and top
placement it keeps (Route 9, ``runs/route-9.rst``): the mean clock arrival
at the top's registers is 449.1 ps at SS, within the 450 ps aimed at, and
the top's setup at sign-off rose from +0.7 ps to +8.0 ps. The flat timing
check passes at SS and FF with no listed miss, and ``make handoff`` rebuilt
and read back the views on the release build. It is the block handed to
chip integration (``doc/integration.rst``). CI passed on commit 46e4b03,
which records this release (21 min 8 s, clean clone, empty HOME).

The design is **not signed off** by the project's own rule, because one
target of the own scripts still misses: the skew of the top's clock is
113.7 ps at SS without derates, at the top and flat, against the 110 ps
aimed at (``make clock-insertion``, listed in ``signoff/pending``). Two
registers of the layer copy's gated branch, which hang on a leaf across
statistics SRAM 2 from them, are the latest (541.0 ps). Attempts are
recorded in Route 7, Route 8 and Route 9: the low-insertion trees (651.5 ps
to 461.6 ps), clock gates copied by region and by the tree builder, copies
of late leaves, views without the slice's derates, a wider trunk, an own
trunk to the slice pins, and the trunk rule at the default width with
double spacing, which is what release 1.6 keeps.

Release 1.6 pays for the earlier top registers with hold buffers: 17,892
at the top against 12,071 in release 1.5, every one on a chain into a slice
input (Route 9). Release 1.4's trees (specification, Clock trees) use LVT
buffers, the slice's clock on M5 and M6 and the top's on M6 and M7; the
slice's insertion fell from 406.3 ps to 250.5 ps in release 1.4.

Lane counts 2 and 3
-------------------

At LANES = 2 and 3 both levels were synthesized once, without layout
(``make synth-lanes``, ``runs/lanes-2.rst``). Cells by the cell report, area
with the SRAMs:

.. list-table::
   :header-rows: 1

   * - LANES
     - slice cells
     - slice area (um2)
     - top cells
     - top area (um2)
   * - 2
     - 25,914
     - 10,095.2
     - 40,621
     - 17,855.8
   * - 3
     - 37,485
     - 14,824.9
     - 43,579
     - 18,188.0
   * - 4
     - 48,402
     - 19,464.2
     - 45,649
     - 18,480.3

Closed work
-----------

* RTL of both levels at LANES = 2 to 4, with the statistics kept by slice (one
  unit and 256x256 SRAM under each slice); reference model; self-checking
  testbench with twelve runs, the directed runs of three design reviews and
  every meeting of requests that the interface note states
  (``runs/interface-1.rst``), and the design's assertions run in the
  simulator (``make bench-assertions``);
* layout of both levels through scan, clock tree, routing, a repair stage on
  the routed top and GDS, the top on the routed slice's LEF and Liberty (one
  corner a session), at the outline of about 2:1 (``runs/placement-4.rst``);
* the slice's whole sign-off, under the release bars too (SIGNOFF PASS,
  Sign-off 2 to Sign-off 5);
* release 1.4 from a clean clone by ``make signoff SIGNOFF_FLAGS=--release``
  (Sign-off 9, 54 min), SIGNOFF PASS at both levels with the layouts rebuilt
  from committed files and the figures of Route 7's layout 8 repeated
  exactly, after release 1.3 (Sign-off 6), release 1.5 with the lane
  fix, whose figures equal release 1.4's (Sign-off 10), and release 1.6
  with the top's trunk rule and late copies of Route 9 (Sign-off 12);
* the top's slew and port skew limits (Route 4), its clock slew limit
  (Route 5) and its setup on the west inputs (Route 6);
* a formal proof that no statistics unit takes the stream setting during
  write-back, with its bad input (``make formal``, ``runs/formal-1.rst``);
* own checks on the routed layouts and final netlists: scan shift through
  every chain, equivalence, flat timing at SS and FF, the floorplan check
  with the aspect and the statistics SRAMs' orientation, the cell report
  (with SLVT cells that drive a clock net),
  the routed-layout check and the bump sources, each seen to fail on a bad
  input (``tests/``);
* the hand-off views of both levels, built and read back by ``make
  handoff`` (``doc/integration.rst``), last on release 1.6's build
  (Sign-off 12);
* the top's clock-to-clock exceptions at the hand-off (Handoff 1): they act
  only between registers inside the block, so the views are the same file
  with or without them, and the reset pins' bound of 870 ps, which no
  Liberty check can hold, goes to the chip as ``epi_top.integration.sdc``,
  read back by the timer and held by the hand-off check;
* CI through detailed routing at both levels, with the early sign-off of
  each placed level, equivalence, coverage and the own checks;
* clock trees built for low insertion at both levels, their plan reviewed
  (design review R22 to R32), an own clock report of the insertion and skew
  of each level and of the flat hierarchy at SS and FF with its bad inputs
  (``make clock-insertion``), and pictures of both routed trees
  (``doc/epi_slice_clock.png``, ``doc/epi_top_clock.png``);
* the flat check counted at the top's own reference register, with no
  loaded driver without parasitics (Flat 1), passing at SS and FF with no
  listed miss;
* the top's trunk rule, which up to release 1.5 the router wrote at the
  default width throughout, now doubles the spacing at the default width
  and is applied (design review R23, Route 9); with it and slice 3's
  copies clocked later, the top's registers reach a mean of 449.1 ps at SS
  (release 1.6, Sign-off 12);
* the bench at LANES = 2 and 3, with its own cases, after the exponent
  stream and the write-back were fixed at LANES = 3: every run passes at 2, 3
  and 4 and the sustained runs measure L results a cycle
  (``runs/lanes-1.rst``); CI runs ten of the tests at 2 and 3 (``make
  bench-lanes``); the channel-to-slice rule of every lane count in the
  interface note, and the RTL at LANES = 4 proved equal to release 1.4's
  with every register paired (``make equiv-rtl``, ``runs/lanes-2.rst``).
