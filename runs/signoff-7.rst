Sign-off 7: the Route 7 clock trees from a clean clone, stopped at equivalence
===============================================================================

``make signoff`` ran on a clean clone of commit e4bb913 with ``build/`` an
empty folder. It synthesized and laid out both levels from the committed
files at 8 threads and ran the own checks, and stopped after 40 min 31 s at
the slice's equivalence check, so neither level's ``signoff run`` started.

The layouts came out as in Route 7, layout 3: the slice's router figures
+15.9 ps and hold +8.4 ps, the top's repair stage at -26.3 ps, TNS
-267.9 ps and hold +10.3 ps (listed in ``signoff/pending``).

Own checks
----------

* Routed-layout check: no router markers or unrouted nets at either level;
  the top's setup miss is open and listed.
* Floorplan check and bump sources: pass at both levels.
* Cell report: no instance outside the approved list in either netlist or
  routed layout; SLVT share 7.0% at the slice and 10.6% at the top (routed).
* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains
  (8 of 6,467 to 6,472 flops through the four slices, one of 75 on the
  register clock) flush at both levels.
* Equivalence of the routed slice with its synthesized netlist: **no
  answer** (exit 2) after 12 minutes::

      diagnosis: 9227 registers have no partner
      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

  9,227 of the 10,046 flops sit behind clock gates, and the gates were copied
  by region before the tree (112 copies at the slice). The checker pairs a
  register only with one behind the same gate unless the job allows copies
  of clock gates, which it does not. A check with no answer fails, so this
  is a failed check, and ``make signoff`` stopped there. CI runs the same
  check and fails with it.

Not run
-------

* Flat timing and the clock report in this build (both ran on the same
  layouts in the working build, Route 7 and Flat 1).
* ``signoff run`` at both levels. The figures in ``runs/signoff.csv`` stay
  those of Sign-off 6, and the sign-off's ``record`` check will fail on the
  new trees until they are entered.
