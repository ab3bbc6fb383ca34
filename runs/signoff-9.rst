Sign-off 9: release 1.4, the low-insertion clock trees signed off
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
2f38294, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder. It synthesized and laid out both levels
from the committed files at 8 threads, ran the own checks and then
``signoff run --release`` on the slice and on the top, in 54 min in all
(exit 0). The commit is tagged ``release-1.4``. ``make handoff`` then ran
on the same build (1 min 29 s) and its read-back passed at both levels: the
top's views give a mean clock-to-output of 692.6 ps at SS, 511.2 ps at TT
and 411.9 ps at FF, and the integration constraints leave 799.0 ps
(``reg_rst_n``) and 952.8 ps (``rst_n``) at SS.

The layouts came out as Route 7's layout 8: the router's figures were
those of the slice (+11.5 ps, hold +10.1 ps) and of the top's repair stage
(+9.9 ps, TNS 0, hold +10.4 ps). The repair stage copied three clock
leaves among far registers, hung the 272 late registers on 25 buffers
behind their leaves and sized up ten clock leaves.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains (8
  of 6,467 to 6,472 flops through the four slices, one of 75 flops on the
  register clock) flush at both levels.
* Equivalence of each routed netlist with its synthesized one: equivalent
  at both levels.
* Flat timing: setup at SS +9.9 ps (+17.3 ps across the slice edges), hold
  at FF +10.4 ps (+23.8 ps), no loaded driver without parasitics (238
  drivers without a load). It passes with no listed miss.
* Routed-layout check: no router markers or unrouted nets at either level.
* Cell report: no instance outside the approved list at either level.
* Clock insertion (SS, no derates)::

    clock epi_slice alone SS clk (no derates): registers 10046, earliest 242.9 ps, mean 250.5 ps, latest 259.6 ps, skew 16.7 ps ... bound mean 280 skew 40: PASS
    clock epi_top alone SS clk (no derates): registers 11582, earliest 446.2 ps, mean 461.6 ps, latest 561.8 ps, skew 115.6 ps ... bound mean 450 skew 110, mean above its bound, skew above its bound: FAIL
    OPEN epi_top:clock:top_SS: a measured miss of a bound, listed in signoff/pending as check:epi_top:clock:top_SS
    clock epi_top flat SS clk (no derates): registers 51766, earliest 430.8 ps, mean 448.5 ps, latest 561.8 ps, skew 131.0 ps ... skew above its bound: FAIL
    OPEN epi_top:clock:flat_SS: a measured miss of a bound, listed in signoff/pending as check:epi_top:clock:flat_SS

  The top's mean and both skews miss their bounds and stay listed
  (Route 8 takes the arrival apart).

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

    PASS  mutants      2 of 2 items passed, 666 s
    PASS  drc          3 of 3 items passed, 679 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  clocks       10 of 10 items passed, 763 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/epi_top.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  lvs          7 of 7 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC check passed on the top with the double-width trunk on M7, which
settles design review R23. The mutants' survivors are those of release
1.3 (slice 94 and 99, top 27, 90 and 92).

Release 1.3 against release 1.4
-------------------------------

Figures of the two release runs (Sign-off 6 and this one). Clock latency
is the sign-off's mean arrival at SS with derates.

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - slice 1.3
     - slice 1.4
     - top 1.3
     - top 1.4
   * - timing
     - setup at SS (ps)
     - +24.9
     - +15.5
     - +1.7
     - +0.7
   * -
     - setup at TT, FF (ps)
     - +206.9, +286.8
     - +223.4, +291.8
     - +89.0, +125.9
     - +71.7, +106.0
   * -
     - hold at FF (ps)
     - +13.9
     - +11.0
     - +11.1
     - +5.9
   * - clocks
     - latency (ps)
     - 405.1
     - 249.5
     - 657.0
     - 472.9
   * -
     - skew, with derates (ps)
     - 19.7
     - 20.2
     - 77.4
     - 111.0
   * -
     - clock slew at TT (ps, limit 60)
     - 25.5
     - 32.5
     - 53.6
     - 43.4
   * -
     - port skew (ps)
     - 9.7
     - 11.0
     - 18.8
     - 18.4
   * - power
     - total, clock (mW)
     - 66.9, 5.5
     - 66.8, 5.6
     - 308.3, 5.2
     - 309.4, 6.8
   * -
     - IR drop
     - 0.38%
     - 0.41%
     - 2.06%
     - 2.07%
   * - area
     - cell area (um2)
     - 9,141.3
     - 8,903.6
     - 10,110
     - 9,908.7
   * -
     - placed cells
     - 62,847
     - 59,914
     - 72,349
     - 68,361
   * -
     - wire (m)
     - 0.361
     - 0.355
     - 1.279
     - 1.261
   * - verification
     - mutants, all and control
     - 100%, 90%
     - 100%, 90%
     - 96.7%, 90%
     - 96.7%, 90%
   * -
     - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 99.5%, 99.3%
     - 99.5%, 99.3%
   * - layout
     - DRC violations
     - 0
     - 0
     - 0
     - 0

The top's setup margin at SS is thinner than in release 1.3 and far from
the +10 ps aimed at; its hold at FF fell by 5.2 ps. The flat check, which
missed by 38.2 ps in release 1.3, passes.

Not run
-------

* The pictures were not redrawn on this build; the committed ones are from
  the same flow (Route 7).
