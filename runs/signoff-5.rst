Sign-off 5: the flow of Route 5
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
5d880f9, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and HOME empty. It synthesized and laid out
both levels from the committed files, ran the own checks and then
``signoff run --release`` on the slice and on the top, in 42 min 6 s in
all. ``make pictures handoff`` then ran on the same build (1 min 25 s) and
passed.

The layouts came out as in Route 5: the slice's router figures as in
Sign-off 4 (+19.6 ps, hold +13.1 ps; its flow is unchanged), and the top's
repair stage at -19.9 ps, TNS -481.9 ps and hold +11.7 ps, those of
layout 9d. The repair stage copied one clock leaf for five far registers
and gave 193 gates their SLVT twin (70 kept for hold).

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains
  (8 of 6,467 to 6,472 flops through the four slices, one of 75 flops on
  the register clock) flush at both levels.
* Equivalence of each routed netlist with its synthesized one: equivalent
  at both levels.
* Flat timing: setup at SS -58.0 ps on the west outputs
  (``west_oact_ready``, then ``west_sexp_data`` at -42.2 ps), which the
  top's own sign-off passes (+33.2 ps), listed in ``signoff/pending``;
  +1.5 ps across the slice edges (-1.2 ps in Sign-off 4). Hold at FF
  +6.4 ps on the south outputs, +30.6 ps across the slice edges. The check
  reports 216 drivers without parasitics in both runs.
* Routed-layout check: no router markers or unrouted nets; the top's setup
  of -19.9 ps is listed.
* Cell report: no instance outside the approved list; SLVT share 8.1% at
  the slice and 10.2% at the top. The report's new clock-net rule (commit
  35e1a71, after this run) was run by hand on this build's DEFs and passes
  at both levels.

Slice
-----

``signoff run signoff/epi_slice.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 663 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +24.9 ps, hold +13.9 ps, power 66.9 mW, as in Sign-off 4.

Top
---

``signoff run signoff/epi_top.toml --release``::

    PASS  electrical   13 of 13 items passed, 172 s
    FAIL  slack        35 of 36 items passed, 174 s
            fail setup/func/SS: -0.022478 ns (at least 0), west_oact_data[36] to
            u_west.slice_oact_data[292]$_DFFE_PP_/D; 84 of 26997 endpoints miss,
            by 0.7567 ns in all [open: Route 5: ...]
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 785 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL epi_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Its other figures: setup +60.0 ps at TT and +106.6 ps at FF, hold +11.1 ps
(FF), clock slew 54.5 ps at TT (limit 60), port skew 28.2 ps (limit
43.5), mean clock arrival 655.9 ps at SS, IR drop 2.06% (VDD) and 1.56%
(VSS), power 308.2 mW, wire 1.28 m; mutants 29 of 30 and 18 of 20 (the
survivors 27, 90 and 92 of Sign-off 4). ``runs/signoff.csv`` keeps
Sign-off 4's figures, which these are within (``record`` passed).

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - Sign-off 4 (5ea5a8f)
     - Sign-off 5 (5d880f9)
   * - slack: setup at SS
     - -21.5 ps, 96 ends, 0.79 ns
     - -22.5 ps, 84 ends, 0.76 ns
   * - clocks: clock slew at TT
     - 62.7 ps on 5 pins (fail)
     - 54.5 ps (pass)
   * - clocks: port skew
     - 28.2 ps (pass)
     - 28.2 ps (pass)
   * - electrical, hold, IR, power, DRC, LVS, mutants and the rest
     - pass
     - pass
   * - checks passed at the top
     - 28 of 30
     - 29 of 30

What was not run: the formal proofs (``make formal``, outside CI) were not
run again; they do not depend on the layout. ``make handoff`` ran and
passed on this build, but its netlists were not compared with a layout
outside the sign-off.
