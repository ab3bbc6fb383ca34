Sign-off 10: release 1.5, every lane count from 2 to 4
======================================================

Release 1.5 carries the fix of the lane mapping (Lanes 1 and 2) into a
release. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit 7c7b1bc, beside the project's folder so that the lock was compared,
with an empty ``build/``, in 55 min 39 s (exit 0). The commit is tagged
``release-1.5``.

At LANES = 4 the new RTL is proved equal to release 1.4's at both levels
(``make equiv-rtl``: 10,171 slice and 11,728 top registers paired, none
without a partner, and the bad input found NOT-EQUIVALENT). Synthesis gave
byte-identical netlists, and the rebuilt layouts came out with
byte-identical DEF at both levels, so the router's figures, the flat check
(setup +9.9 ps at SS, hold +10.4 ps at FF) and the clock report (top mean
461.6 ps, listed) are those of Sign-off 9.

Report lines
------------

Slice::

    PASS  mutants      2 of 2 items passed, 589 s
    PASS  drc          3 of 3 items passed, 603 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS epi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release 1.4
-------------------

Every figure of both reports equals Sign-off 9's but two: the longest bench
run grew from 50,878 to 50,901 cycles, because the ``resets`` run now
holds the stream halfway before the reset (Lanes 1), and the simulation
time. The mutants' survivors are the same five (slice 94 and 99, top 27, 90
and 92).

Not run
-------

* Sign-off, layout and gate-level simulation at LANES = 2 and 3; those
  counts were synthesized once and simulated at RTL (Lanes 1 and 2).
* ``make handoff`` was not rebuilt on this build; its inputs are the
  identical layouts of Sign-off 9, where it passed.
* The release commit's own bench target at two and three lanes failed on a
  clean build (its folder was not made before the case generator wrote its
  log); commit ae954d2 fixes that, and ``make signoff`` does not run it.
