Sign-off 4: the flow of Route 4
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
5ea5a8f, placed beside the project's folder so that the lock was compared,
with ``build/`` an empty folder and HOME empty. It synthesized and laid out
both levels from the committed files in 51 min 54 s, ran the own checks
and then ``signoff run --release`` on the slice and on the top. The top's
release run failed ``record`` as well, because ``runs/signoff.csv`` still
held Sign-off 2's figures; those were replaced by this run's (commit
075211b) and ``signoff run signoff/epi_top.toml --release`` was run again
on the same build at 075211b.

The layouts came out as in Route 4: the slice's router figures as before
(+19.6 ps, hold +13.1 ps), and the top's repair stage at -20.6 ps, TNS
-428.8 ps and hold +11.7 ps, those of layout 10.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains
  (8 of 6,467 to 6,472 flops through the four slices, one of 75 flops on
  the register clock) flush at both levels.
* Equivalence of each routed netlist with its synthesized one: equivalent
  at both levels.
* Flat timing: setup at SS -56.6 ps (listed in ``signoff/pending``), on
  the west outputs ``west_sexp_data`` and ``west_oact_ready``, which the
  top's own sign-off passes; -1.2 ps across the slice edges (+0.9 ps in
  Sign-off 3). Hold at FF +11.7 ps, +28.5 ps across the slice edges.
* Routed-layout check: no router markers or unrouted nets; the top's setup
  of -20.6 ps is listed.

Slice
-----

``signoff run signoff/epi_slice.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed, 709 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/epi_top.toml --release`` at 5ea5a8f::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 222 s
    FAIL  slack        35 of 36 items passed, 225 s
            fail setup/func/SS: -0.021501 ns (at least 0), west_oact_data[118] to
            u_west.slice_oact_data[502]$_DFFE_PP_/D; 96 of 26997 endpoints miss,
            by 0.7905 ns in all
    FAIL  clocks       14 of 16 items passed, 1098 s
            fail slew/func/TT: 62.683 ps (at most 60),
            u_west.slice_oact_data[468]$_DFFE_PP_/CLK; 5 of 11657 pins over
    PASS  drc          3 of 3 items passed, 1610 s
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 10050, recorded as 10305 (within 206)
            fail setup_slack_ns: -0.021501, recorded as -0.053676 (within 0.0174)
    SIGNOFF FAIL epi_top (not signed off): 27 passed; failed: slack, clocks, record

At 075211b, with the figures recorded, on the same build (31 min 20 s)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.021501 ns (at least 0), west_oact_data[118] to
            u_west.slice_oact_data[502]$_DFFE_PP_/D; 96 of 26997 endpoints miss
    PASS  mutants      2 of 2 items passed, 927 s
    PASS  lvs          7 of 7 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  routing      6 of 6 items passed, 1103 s
    FAIL  clocks       14 of 16 items passed, 1463 s
            fail slew/func/TT: 62.683 ps (at most 60), 5 of 11657 pins over
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL epi_top (not signed off): 28 passed; failed: slack, clocks

Its other figures: setup +57.2 ps at TT and +105.5 ps at FF, hold +11.1 ps
at FF, port skew 28.2 ps, drop 2.06% (VDD) and 1.55% (VSS), power
308.2 mW, mutants 29 of 30 and 18 of 20 with the survivors 27, 90 and 92
of Sign-off 3 (90 is the subject of Formal 1).


.. list-table::
   :header-rows: 1

   * - class
     - Sign-off 3
     - Sign-off 4
   * - setup at SS
     - -53.7 ps, 51 endpoints
     - -21.5 ps, 96 endpoints (TNS 0.79 ns)
   * - slew
     - 15 pins over 320 ps, 367 ps worst
     - passes
   * - port skew
     - 8 registers, 81.5 ps against 43.5 ps
     - passes, 28.2 ps
   * - clock slew at TT
     - passes, 27.6 ps
     - 5 pins, 62.7 ps against 60 ps
   * - hold
     - +4.7 ps
     - +11.1 ps
   * - every other check of the top
     - passes
     - passes
   * - slice
     - SIGNOFF PASS
     - SIGNOFF PASS

The setup and clock slew misses and their attempts are in Route 4 and in
``signoff/pending``.

``make handoff`` then built and read back the hand-off views on the same
build at 075211b in 1 min 29 s, and both levels' read-back checks passed.
CI (``.ci/run``) passed on a clean clone of 075211b with an empty HOME in
20 min 6 s, beside the top's second release run.

Not run here: ``make formal`` (run on its own, Formal 1) and the LANES = 3
bench.
