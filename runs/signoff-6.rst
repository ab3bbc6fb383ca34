Sign-off 6: release 1.3, both levels signed off
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
f246374, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and HOME empty. It synthesized and laid out
both levels from the committed files at 8 threads, ran the own checks and
then ``signoff run --release`` on the slice and on the top, in 49 min 57 s
in all (exit 0). ``make pictures handoff`` then ran on the same build
(1 min 41 s) and passed; the pictures it drew equal the committed ones.

The layouts came out as in Route 6: the slice's router figures as in
Sign-off 5 (+19.6 ps, hold +13.1 ps; its flow is unchanged), and the top's
repair stage at +4.6 ps, TNS 0 and hold +11.7 ps, those of layout 11. The
repair stage moved ``scan_in[0]`` to the west edge with its two buffers,
hung 265 of the 270 late registers on 21 buffers behind their leaves (five
copies stayed on their leaf for hold) and sized the drivers of nine slice
input pins.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains
  (8 of 6,467 to 6,472 flops through the four slices, one of 75 flops on
  the register clock) flush at both levels.
* Equivalence of each routed netlist with its synthesized one: equivalent
  at both levels.
* Flat timing: setup at SS -38.2 ps on the west outputs
  (``west_sexp_data`` and ``west_oact_ready``), which the top's own
  sign-off passes, listed in ``signoff/pending``; +12.9 ps across the slice
  edges. Hold at FF +4.4 ps, +27.7 ps across the slice edges. The check
  reports 216 drivers without parasitics, as before.
* Routed-layout check: no router markers or unrouted nets; setup +19.6 ps
  (slice) and +4.6 ps (top), hold +13.1 ps and +11.7 ps.
* Floorplan check: passes at both levels, ``scan_in[0]`` on the west edge
  as planned.
* Cell report: no instance outside the approved list and no SLVT cell on a
  clock net; SLVT share 8.1% at the slice and 10.0% at the top.

Slice
-----

``signoff run signoff/epi_slice.toml --release`` (last lines)::

    PASS  clocks       10 of 10 items passed, 716 s
    PASS  sdc          20 of 20 items passed, 716 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +24.9 ps, hold +13.9 ps, power 66.9 mW, IR drop 0.38%, as in
Sign-off 5.

Top
---

``signoff run signoff/epi_top.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 218 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  clocks       16 of 16 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +1.7 ps at SS, +89.0 ps at TT and +125.9 ps at FF, hold
+11.1 ps (FF), clock slew 53.6 ps at TT (limit 60), port skew 18.8 ps
(limit 43.5) with the registers of ``[[timing.offset]]`` left out, mean
clock arrival 657.0 ps at SS, IR drop 2.06% (VDD) and 1.56% (VSS), power
308.3 mW, wire 1.28 m, cell area 10,110 um2; mutants 29 of 30 and 18 of 20
(the survivors 27, 90 and 92 of Sign-off 4 and 5); coverage 99.5% of lines
and 99.3% of branches. ``runs/signoff.csv`` holds the top's setup, hold,
cell area and wire length from the top's own run on Route 6's layout 11,
which these equal, and Sign-off 4's power, which this is within
(``record`` passed).

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - Sign-off 5 (5d880f9)
     - Sign-off 6 (f246374)
   * - slack: setup at SS
     - -22.5 ps, 84 ends, 0.76 ns (fail)
     - +1.7 ps (pass)
   * - slack: hold at FF
     - +11.1 ps
     - +11.1 ps
   * - clocks: clock slew at TT
     - 54.5 ps
     - 53.6 ps
   * - clocks: port skew
     - 28.2 ps
     - 18.8 ps, 270 registers listed as clocked apart
   * - electrical, IR, power, DRC, LVS, mutants and the rest
     - pass
     - pass
   * - checks passed at the top
     - 29 of 30
     - 30 of 30

What was not run: the formal proofs (``make formal``, outside CI) were not
run again; they do not depend on the layout. ``make handoff`` ran and
passed on this build, but its netlists were not compared with a layout
outside the sign-off.
