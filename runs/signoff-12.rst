Sign-off 12: release 1.6, the top's trunk rule applied
======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
7bfab50, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and an empty HOME. It synthesized and laid
out both levels from the committed files at 8 threads, ran the own checks
and then ``signoff run --release`` on the slice and on the top, in 57 min
51 s in all (exit 0). The commit is tagged ``release-1.6``. ``make handoff
pictures`` then ran on the same build (below).

The slice's netlist and DEF are byte-identical to release 1.5's, and the
top's DEF is byte-identical to Route 9's layout 15 (the working build of
Sign-off 11). The router's figures were those of the slice (+11.5 ps, hold
+10.1 ps) and of the top's repair stage (+15.8 ps, TNS 0, hold +10.2 ps).
The repair stage copied three clock leaves among far registers, hung slice
2's activation copies and the group counter (143 registers) on 12 late
buffers and slice 3's (129 registers) on 13 pairs, sized up 57 of 65
drivers for the scan enable's slew, and sized up 11 clock leaves.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains (8
  of 1,447 and 1,448 top flops behind the slices' chains, one of 75 flops
  on the register clock) pass at both levels.
* Equivalence of each routed netlist with its synthesized one: EQUIVALENT
  at both levels.
* Flat timing: setup at SS +11.5 ps (+17.3 ps across the slice edges), hold
  at FF +10.2 ps (+22.8 ps), no loaded driver without parasitics (239
  drivers without a load). It passes with no listed miss.
* Routed-layout check: no router markers or unrouted nets at either level.
* Cell report: no instance outside the approved list at either level; SLVT
  7.7% (slice) and 8.6% (top) of the routed cells.
* Clock insertion (SS, no derates)::

    clock epi_slice alone SS clk (no derates): registers 10046, earliest 242.9 ps, mean 250.5 ps, latest 259.6 ps, skew 16.7 ps ... bound mean 280 skew 40: PASS
    clock epi_top alone SS clk (no derates): registers 11582, earliest 427.4 ps, mean 449.1 ps, latest 541.0 ps, skew 113.7 ps ... slice clock pins 4 mean 195.3 ps, bound mean 450 skew 110, skew above its bound: FAIL
    OPEN epi_top:clock:top_SS: a measured miss of a bound, listed in signoff/pending as clock-insertion-top_SS
    clock epi_top flat SS clk (no derates): registers 51766, earliest 427.4 ps, mean 441.7 ps, latest 541.0 ps, skew 113.7 ps ... skew above its bound: FAIL
    OPEN epi_top:clock:flat_SS: a measured miss of a bound, listed in signoff/pending as clock-insertion-flat_SS

  The top's mean now meets its bound; the skew misses by 3.7 ps at the top
  and flat and stays listed (Route 9).

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

    PASS  mutants      2 of 2 items passed, 591 s
    PASS  drc          3 of 3 items passed, 604 s
    PASS  ir           2 of 2 items passed, 660 s
    PASS  clocks       10 of 10 items passed, 685 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/epi_top.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  power        4 of 4 items passed, 435 s
    PASS  mutants      2 of 2 items passed, 694 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  clocks       16 of 16 items passed, 902 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=10464 wire_length_um=1.2674e+06 power_mw=309.96 period_ns=0.87
             setup_slack_ns=0.008007 hold_slack_ns=0.007243 ...
    SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.5 against release 1.6
-------------------------------

Figures of the two release runs (Sign-off 10, which repeats Sign-off 9,
and this one), by class. The slice's figures are equal in both.

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - release 1.5
     - release 1.6
   * - timing
     - top setup at SS, hold (sign-off)
     - +0.7 ps, +5.9 ps
     - +8.0 ps, +7.2 ps
   * - timing
     - top setup, hold in the router after the repair stage
     - +9.9 ps, +10.4 ps
     - +15.8 ps, +10.2 ps
   * - timing
     - flat setup at SS, hold at FF
     - +9.9 ps, +10.4 ps
     - +11.5 ps, +10.2 ps
   * - clocks
     - top registers' mean at SS without derates (own report)
     - 461.6 ps
     - 449.1 ps
   * - clocks
     - top skew, flat skew at SS (own report)
     - 115.6 ps, 131.0 ps
     - 113.7 ps, 113.7 ps
   * - clocks
     - sign-off's clock skew, port skew, clock slew at the top
     - 111.0 ps, 18.4 ps, 43.4 ps
     - 109.5 ps, 20.8 ps, 37.5 ps
   * - area
     - top cell area (sign-off), routed cells without taps
     - 9,908.7 um2, 68,361
     - 10,464 um2, 74,419
   * - area
     - top hold buffers
     - 12,071
     - 17,892
   * - power
     - whole block (four slices at 66.79 mW each)
     - 309.4 mW
     - 309.96 mW
   * - power
     - top IR drop
     - 2.07%
     - 2.07%
   * - routing
     - top wire
     - 1.2607 m
     - 1.2674 m
   * - verification
     - mutants (top), coverage (top)
     - 29 of 30 and 18 of 20; 99.5% and 99.3%
     - 29 of 30 and 18 of 20; 99.5% and 99.3%

The mutants' survivors are the same five (slice 94 and 99, top 27, 90 and
92).

Not run
-------

* Sign-off, layout and gate-level simulation at LANES = 2 and 3.
* The whole hold-buffer count of release 1.5 was counted on its build for
  this record (instances that the hold repair named); Sign-off 9 gave
  12,066 by the repair's own log.
