Sign-off 14: release 1.7, hold buffers at their cause
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
19355d1, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and an empty HOME. It synthesized and laid
out both levels from the committed files at 6 threads, ran the own checks
and then ``signoff run --release`` on the slice and on the top, in
60 min 23 s in all (exit 0). The commit is tagged ``release-1.7``. ``make
handoff pictures`` then ran on the same build (below).

Both levels' netlists and DEFs are byte-identical to Hold 2's layout 17,
the working build of Sign-off 13. The router's figures were those of the
slice (+15.8 ps, hold +11.1 ps) and of the top's repair stage (+12.9 ps,
TNS 0, hold +12.9 ps). The synthesized netlists are release 1.6's.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains (8
  of 1,447 and 1,448 top flops behind the slices' chains, one of 75 flops
  on the register clock) pass at both levels.
* Equivalence of each routed netlist with its synthesized one: EQUIVALENT
  at both levels.
* Flat timing: setup at SS +12.9 ps, hold at FF +11.1 ps (+16.4 ps across
  the slice edges), no loaded driver without parasitics. It passes with no
  listed miss.
* Routed-layout, floorplan and bump checks pass; the slice's routed
  utilization is 62.30%.
* Cell report: no instance outside the approved list at either level; SLVT
  7.6% (slice) and 11.7% (top) of the routed cells.
* Clock insertion (SS, no derates)::

    clock epi_slice alone SS clk (no derates): registers 10046, earliest 268.7 ps, mean 276.8 ps, latest 296.0 ps, skew 27.3 ps ... bound mean 280 skew 40: PASS
    clock epi_top alone SS clk (no derates): registers 11582, earliest 458.7 ps, mean 475.8 ps, latest 566.1 ps, skew 107.3 ps ... slice clock pins 4 mean 172.1 ps, bound mean 450 skew 110, mean above its bound: FAIL
    OPEN epi_top:clock:top_SS: a measured miss of a bound, listed in signoff/pending as clock-insertion-top_SS
    clock epi_top flat SS clk (no derates): registers 51766, earliest 434.6 ps, mean 452.4 ps, latest 566.1 ps, skew 131.4 ps ... mean above its bound, skew above its bound: FAIL
    OPEN epi_top:clock:flat_SS: a measured miss of a bound, listed in signoff/pending as clock-insertion-flat_SS

  The top's skew now meets its bound; its mean and the flat figures miss
  and stay listed (Hold 2).

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

    PASS  drc          3 of 3 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  clocks       10 of 10 items passed, 930 s
    PASS  sdc          20 of 20 items passed, 931 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=8535.8 wire_length_um=3.8711e+05 power_mw=66.48 period_ns=0.87
             setup_slack_ns=0.022835 hold_slack_ns=0.011059 ...
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/epi_top.toml --release`` (last lines)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  power        4 of 4 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  clocks       16 of 16 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1709 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=9091.2 wire_length_um=1.1601e+06 power_mw=307.36 period_ns=0.87
             setup_slack_ns=0.008246 hold_slack_ns=0.010705 ...
    SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.6 against release 1.7
-------------------------------

Figures of the two release runs (Sign-off 12 and this one), by class.

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - release 1.6
     - release 1.7
   * - hold
     - hold buffers, slice (share of routed cells)
     - 7,827 (13.1%)
     - 3,146 (5.7%)
   * - hold
     - hold buffers, top (share of routed cells)
     - 17,892 (24.0%)
     - 3,267 (5.5%)
   * - hold
     - top hold buffers on shift paths, SRAM inputs, register paths
     - 8,145, 3,612, 2,758
     - 295, 376, 112
   * - timing
     - slice setup at SS, hold (sign-off)
     - +15.5 ps, +11.0 ps
     - +22.8 ps, +11.1 ps
   * - timing
     - top setup at SS, hold (sign-off)
     - +8.0 ps, +7.2 ps
     - +8.2 ps, +10.7 ps
   * - timing
     - flat setup at SS, hold at FF
     - +11.5 ps, +10.2 ps
     - +12.9 ps, +11.1 ps
   * - clocks
     - slice registers' mean, skew at SS (own report)
     - 250.5 ps, 16.7 ps
     - 276.8 ps, 27.3 ps
   * - clocks
     - top registers' mean, skew at SS (own report)
     - 449.1 ps, 113.7 ps
     - 475.8 ps, 107.3 ps
   * - clocks
     - sign-off's clock skew, port skew, clock slew at the top
     - 109.5 ps, 20.8 ps, 37.5 ps
     - 104.8 ps, 16.1 ps, 42.0 ps
   * - area
     - slice cell area, routed utilization
     - 8,903.6 um2, 62.24%
     - 8,535.8 um2, 62.30%
   * - area
     - top cell area (sign-off), routed cells without taps
     - 10,464 um2, 74,419
     - 9,091.2 um2, 59,602
   * - area
     - slice and top die
     - 34,820.5 um2, 211,835 um2
     - 34,196.5 um2, 210,935 um2
   * - wires
     - slice, top wire length
     - 355.1 mm, 1.267 m
     - 387.1 mm, 1.160 m
   * - power
     - slice, whole block (sign-off power_mw)
     - 66.79 mW, 309.96 mW
     - 66.48 mW, 307.36 mW
   * - drop
     - static IR drop, slice and top
     - 0.41%, 2.07%
     - 0.27%, 2.06%

The slice's wire length grew by 9% with the shift paths stitched by clock
arrival, whose hops run between leaves; the top's fell by 8% with the hold
buffers it no longer carries.

Hand-off
--------

``make handoff pictures`` ran on the release build in 2 min 31 s (exit 0):
both levels' views were rebuilt, their pins checked against the netlists
(0 failed), the LVS netlists loaded in Netgen, and the cell lists passed.
The pictures in ``doc/`` come from this build.

CI (``.ci/run``) ran on a clean clone of commit 19355d1 with an empty HOME
while the release run shared the machine. The first run stopped after
71 s at the slice's mutants check, whose bench did not start ("Text file
busy" from the sign-off's own runner); the second run passed in 23 min
30 s (exit 0), with the two clock rows of ``signoff/pending`` reported as
open. The commits after 19355d1 change records, documents and pictures
only; CI passed on commit 4fd56e2, which records this release, in 19 min
21 s (exit 0).

Not run
-------

* Layout and sign-off at LANES = 2 and 3.
* The misses listed in signoff/pending (the top's mean clock arrival, the
  flat skew, the top's setup margin and both hold-buffer shares) keep the
  design from being signed off by the project's own rule.
