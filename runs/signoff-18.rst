Sign-off 18: release 1.9
========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
26ba231, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and an empty HOME. It synthesized and laid
out both levels from the committed files at 6 threads, ran the own checks
and then ``signoff run --release`` on the slice and on the top, in
45 min 28 s in all (exit 0). The commit is tagged ``release-1.9``.

The routed DEFs of both levels and the top's routed netlist are byte for byte
those of the working build of Sign-off 17, and every figure below equals
it; the ``record`` check compared the sign-off's figures with
``runs/signoff.csv`` at both levels.

Own checks
----------

``make signoff`` runs these before the sign-off; all passed (last lines)::

  cells-layout      slice 55,451 cells, SLVT 7.6%; top 59,728 cells, SLVT 10.7%;
                    instances outside the approved list 0 at both levels
  check-floorplan   slice and top 0 failed (pin sides: 0 pins off their edge)
  check-route       slice 0 markers, 0 unrouted, setup +15.8 ps, hold +11.1 ps;
                    top (routed ECO) 0 markers, 0 unrouted, setup +21.1 ps,
                    hold +9.4 ps
  check-bumps       bump sources equal signoff/epi_top.bumps.toml
  scan-flush        slice 8 of 8 chains, top 9 of 9 chains pass
  equiv             slice and top: EQUIVALENT (exit 0)
  flat-timing       setup at SS +15.8 ps (+26.1 ps across a slice edge);
                    hold at FF +9.4 ps (+15.3 ps across a slice edge): PASS
  clock-insertion   slice SS mean 276.8 ps, skew 27.3 ps: PASS;
                    top SS clk mean 455.5 ps, skew 105.9 ps: OPEN (mean listed);
                    flat SS clk mean 441.3 ps, skew 120.0 ps: OPEN (skew listed)

The two OPEN lines are measured misses that ``signoff/pending`` lists; the
check passes them only because they are listed. The top's skew meets its
110 ps bound, and the flat mean its 450 ps.

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  crossings    2 of 2 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  bench        15 of 15 items passed, 117 s
  PASS  parasitics   3 of 3 items passed, 121 s
  PASS  electrical   13 of 13 items passed, 122 s
  PASS  slack        36 of 36 items passed, 126 s
  PASS  macros       11 of 11 items passed, 127 s
  PASS  corners      11 of 11 items passed, 127 s
  PASS  coverage     3 of 3 items passed, 129 s
  PASS  lvs          7 of 7 items passed, 207 s
  PASS  routing      6 of 6 items passed, 309 s
  PASS  gatesim      24 of 24 items passed, 501 s
  PASS  power        3 of 3 items passed, 508 s
  PASS  rtl          7 of 7 items passed, 513 s
  PASS  mutants      2 of 2 items passed, 542 s
  PASS  drc          3 of 3 items passed, 553 s
  PASS  ir           2 of 2 items passed, 600 s
  PASS  exceptions   3 of 3 items passed, 639 s
  PASS  constrained  19 of 19 items passed, 640 s
  PASS  clocks       10 of 10 items passed, 640 s
  PASS  sdc          20 of 20 items passed, 640 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=8535.8 wire_length_um=3.8711e+05 power_mw=66.48
    setup_slack_ns=0.022835 hold_slack_ns=0.011059 ...

Top
---

``signoff run signoff/epi_top.toml --release`` (last lines)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 38 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  crossings    7 of 7 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  bench        16 of 16 items passed, 166 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  macros       15 of 15 items passed, 198 s
  PASS  parasitics   3 of 3 items passed, 235 s
  PASS  electrical   13 of 13 items passed, 237 s
  PASS  slack        36 of 36 items passed, 246 s
  PASS  corners      11 of 11 items passed, 249 s
  PASS  gatesim      24 of 24 items passed, 501 s
  PASS  power        4 of 4 items passed, 567 s
  PASS  routing      6 of 6 items passed, 611 s
  PASS  mutants      2 of 2 items passed, 675 s
  PASS  rtl          6 of 6 items passed, 705 s
  PASS  lvs          7 of 7 items passed, 796 s
  PASS  ir           2 of 2 items passed, 796 s
  PASS  clocks       16 of 16 items passed, 997 s
  PASS  exceptions   3 of 3 items passed, 997 s
  PASS  constrained  19 of 19 items passed, 997 s
  PASS  sdc          23 of 23 items passed, 999 s
  PASS  drc          3 of 3 items passed, 1503 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: bench_psums_per_cycle=16 bench_results_per_cycle=16 bench_lanes=16
    bench_cycles=25798 synth_cells=46840 die_area_um2=2.1093e+05
    core_area_um2=2.1093e+05 cell_area_um2=9159.2 wire_length_um=1.1367e+06
    power_mw=310.03 period_ns=0.87 setup_slack_ns=0.009214
    hold_slack_ns=0.009433 timed_endpoints=55148 exceptions=14
    excepted_endpoints=284 max_delays_ns=0.87 lane_efficiency=1

The port skew at SS is 16.4 ps against 43.5 ps, with the 272 registers
clocked apart on purpose listed; Sign-off 17's record gives the table
against releases 1.7 and 1.8.

Hand-off
--------

``make handoff pictures`` ran on the release build in 1 min 59 s (exit 0):
both levels' views were rebuilt, their pins checked against the netlists
(0 failed at each level), the LVS netlists loaded in Netgen, the top's
reserved M7 tracks found open (3,297 of 3,297) and the cell lists passed
(0 instances outside the approved list). The top's pictures in ``doc/``
(layout and clock) come from this build; the placed picture and the slice's
came out unchanged.

CI
--

CI (``.ci/run``) ran on a clean clone of commit 666b194, which records this
release, with an empty HOME and the machine to itself: it passed in 10 min
31 s (exit 0), with the two clock rows of ``signoff/pending`` reported as
open and every bad-input case of the own checks detected. The commits after
26ba231 change records, documents and pictures only.

Not run
-------

* Layout and sign-off at LANES = 2 and 3.
* The misses listed in ``signoff/pending`` (the top's mean clock arrival,
  the flat skew, the top's setup margin and both hold-buffer shares) keep
  the design from being signed off by the project's own rule.
