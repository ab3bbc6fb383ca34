Sign-off 16: release 1.8
========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
b6fa486, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and an empty HOME. It synthesized and laid
out both levels from the committed files at 6 threads, ran the own checks
and then ``signoff run --release`` on the slice and on the top, in
61 min 5 s in all (exit 0). The commit is tagged ``release-1.8``.

The working build of Sign-off 15 no longer exists, so the netlists and DEFs
were not compared byte for byte. Every figure that the own checks and the
sign-off print below equals Sign-off 15's, and the ``record`` check compared
the sign-off's figures with ``runs/signoff.csv`` at both levels.

Own checks
----------

``make signoff`` runs these before the sign-off; all passed (last lines)::

  cells-layout      slice 55,451 cells, SLVT 7.6%; top 63,486 cells, SLVT 13.1%;
                    instances outside the approved list 0 at both levels
  check-floorplan   slice 16 checks, 0 failed (utilization 62.30%, chains
                    1255/1256); top 18 checks, 0 failed (chains 1456/1457 and 75)
  check-route       slice 0 markers, 0 unrouted, setup +15.8 ps, hold +11.1 ps;
                    top (routed ECO) 0 markers, 0 unrouted, setup +5.9 ps,
                    hold +10.9 ps
  check-bumps       bump sources equal signoff/epi_top.bumps.toml
  scan-flush        slice 8 of 8 chains, top 9 of 9 chains pass
  equiv             slice and top: EQUIVALENT (exit 0)
  flat-timing       setup at SS +5.9 ps (+5.9 ps across a slice edge);
                    hold at FF +10.9 ps (+14.5 ps across a slice edge): PASS
  clock-insertion   slice SS mean 276.8 ps, skew 27.3 ps: PASS;
                    top SS clk mean 492.7 ps, skew 123.5 ps: OPEN (listed);
                    flat SS clk mean 465.3 ps, skew 141.3 ps: OPEN (listed)

The two OPEN lines are measured misses that ``signoff/pending`` lists; the
check passes them only because they are listed.

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 37 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  grid         7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  crossings    2 of 2 items passed, 111 s
  PASS  bench        15 of 15 items passed, 167 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  parasitics   3 of 3 items passed, 172 s
  PASS  electrical   13 of 13 items passed, 173 s
  PASS  macros       11 of 11 items passed, 175 s
  PASS  slack        36 of 36 items passed, 175 s
  PASS  corners      11 of 11 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 177 s
  PASS  lvs          7 of 7 items passed, 272 s
  PASS  routing      6 of 6 items passed, 416 s
  PASS  rtl          7 of 7 items passed, 496 s
  PASS  gatesim      24 of 24 items passed, 662 s
  PASS  drc          3 of 3 items passed, 685 s
  PASS  power        3 of 3 items passed, 706 s
  PASS  mutants      2 of 2 items passed, 716 s
  PASS  ir           2 of 2 items passed, 807 s
  PASS  exceptions   3 of 3 items passed, 810 s
  PASS  constrained  19 of 19 items passed, 811 s
  PASS  clocks       10 of 10 items passed, 811 s
  PASS  sdc          20 of 20 items passed, 812 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_psums_per_cycle=16 bench_results_per_cycle=16 bench_lanes=16
    bench_cycles=25798 synth_cells=48390 die_area_um2=34197
    core_area_um2=34197 cell_area_um2=8535.8 wire_length_um=3.8711e+05
    power_mw=66.48 period_ns=0.87 setup_slack_ns=0.022835
    hold_slack_ns=0.011059 timed_endpoints=43392 exceptions=2
    excepted_endpoints=0
  SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/epi_top.toml --release`` (last lines)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 40 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  crossings    7 of 7 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 107 s
  PASS  bench        16 of 16 items passed, 123 s
  PASS  macros       15 of 15 items passed, 228 s
  PASS  coverage     3 of 3 items passed, 257 s
  PASS  electrical   13 of 13 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 266 s
  PASS  slack        36 of 36 items passed, 271 s
  PASS  corners      11 of 11 items passed, 280 s
  PASS  gatesim      24 of 24 items passed, 383 s
  PASS  power        4 of 4 items passed, 500 s
  PASS  rtl          6 of 6 items passed, 702 s
  PASS  mutants      2 of 2 items passed, 734 s
  PASS  routing      6 of 6 items passed, 745 s
  PASS  ir           2 of 2 items passed, 758 s
  PASS  lvs          7 of 7 items passed, 826 s
  PASS  exceptions   3 of 3 items passed, 1022 s
  PASS  constrained  19 of 19 items passed, 1022 s
  PASS  clocks       16 of 16 items passed, 1022 s
  PASS  sdc          23 of 23 items passed, 1024 s
  PASS  drc          3 of 3 items passed, 1584 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_psums_per_cycle=16 bench_results_per_cycle=16 bench_lanes=16
    bench_cycles=25798 synth_cells=46840 die_area_um2=2.1093e+05
    core_area_um2=2.1093e+05 cell_area_um2=9500.9 wire_length_um=1.1443e+06
    power_mw=310.28 period_ns=0.87 setup_slack_ns=0.003376
    hold_slack_ns=0.008999 timed_endpoints=55148 exceptions=14
    excepted_endpoints=284 max_delays_ns=0.87 lane_efficiency=1
  SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal Sign-off 15's, whose record gives the table against
release 1.7.

Hand-off
--------

``make handoff pictures`` ran on the release build in about 2 min (exit 0):
both levels' views were rebuilt, their pins checked against the netlists
(0 failed at each level), the LVS netlists loaded in Netgen, the top's
reserved M7 tracks found open (3,297 of 3,297) and the cell lists passed
(0 instances outside the approved list). The top's pictures in ``doc/`` come
from this build; the slice's came out unchanged.

CI (``.ci/run``) ran on a clean clone of commit 055cae4, which records this
release, with an empty HOME and the machine to itself: it passed in 16 min
51 s (exit 0), with the two clock rows of ``signoff/pending`` reported as
open and every bad-input case of the own checks detected. The commits after
b6fa486 change records, documents and pictures only.

Not run
-------

* Layout and sign-off at LANES = 2 and 3.
* The misses listed in ``signoff/pending`` (the top's mean clock arrival and
  skew, the flat skew, the top's setup margin and both hold-buffer shares)
  keep the design from being signed off by the project's own rule.
