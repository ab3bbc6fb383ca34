Sign-off 3: release 1.0
=======================

Release 1.0 is the run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit f1cd555, with ``build/`` an empty folder and HOME
empty. It synthesized and laid out both levels from the committed files
alone, ran the scan shift, equivalence and flat timing checks, and then
``signoff run --release`` on the slice and on the top, which holds every
check to the release bars: nothing may be open.

The layouts came out as those of Sign-off 2: the top's repair stage ended
at -36.1 ps, TNS -407.3 ps and hold +11.4 ps, as recorded in Route 2, and
the slice's at the same figures as before.

Own checks
----------

* Scan shift: 8 slice chains of 1,255 and 1,256 flops and 9 top chains
  (8 of 6,467 to 6,472 flops through the four slices, one of 75 flops on
  the register clock) flush at both levels.
* Equivalence of each routed netlist with its synthesized one: equivalent
  at both levels.
* Flat timing: setup at SS -40.0 ps (listed in ``signoff/pending``),
  +0.9 ps across the slice edges; hold at FF +8.3 ps.

Slice
-----

``signoff run signoff/epi_slice.toml --release``::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        36 of 36 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  rtl          7 of 7 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 605 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 631 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  clocks       10 of 10 items passed, 858 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epi_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project's folder, so the sign-off found no
locked limits to compare with and marked ``lock`` not applicable; the
limits that it read are the committed copies, which the runs of
Sign-off 2 from the project's folder compared with the lock and found
equal.

Top
---

``signoff run signoff/epi_top.toml --release`` on the rebuilt layout of
Sign-off 2::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    FAIL  electrical   11 of 13 items passed, 271 s
            fail slew/func/SS: 15 pins over; worst rebuffer365/A 0.3672 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 274 s
            fail setup/func/SS: -0.053676 ns (at least 0), west_tbl_addr[7] to
            u_west.stat_places[50]$_DFFE_PP_/D; 51 of 26997 endpoints miss
    PASS  gatesim      24 of 24 items passed, 399 s
    PASS  rtl          6 of 6 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 755 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  routing      6 of 6 items passed, 833 s
    PASS  lvs          7 of 7 items passed, 880 s
    FAIL  clocks       13 of 16 items passed, 1151 s
            fail port_skew/func/SS/clk: 0.081537 ns (at most 0.0435),
            u_west.slice_oact_data[163]$_DFFE_PP_/CLK at 0.6993, mean 0.6178
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL epi_top (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults

Under ``--release`` the three misses listed in ``signoff/pending`` fail
the run, as they left Sign-off 2 open; every figure equals Sign-off 2's.
The whole ``make signoff`` took 52 minutes 43 s on the clean clone and
17.4 GB at most.

.. list-table::
   :header-rows: 1

   * - class
     - Sign-off 2 (f41fb70)
     - Sign-off 3, release 1.0 (f1cd555)
   * - setup at SS, hold
     - -53.7 ps (51 ends), +4.7 ps
     - -53.7 ps (51 ends), +4.7 ps
   * - slew at SS
     - 15 pins, 367 ps
     - 15 pins, 367 ps
   * - port skew at SS
     - 8 registers, 81.5 ps
     - 8 registers, 81.5 ps
   * - static drop, VDD and VSS
     - 2.06%, 1.49%
     - 2.06%, 1.49%
   * - power (workload, TT)
     - 309 mW
     - 309 mW
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The top's mutant draw gave the survivors 27 (all), 90 and 92 (control).
Survivor 27 is the kind listed as top 26 in Mutants 2, the idle output
bit of a column-word SRAM wrapper. Survivor 92 inverts the start
condition of the slice's partial-word age counter, the kind listed as
slice 99, which only the latency check sees. Survivor 90 holds
``writeback_next_new != stream_setting_beats`` at 0 in a statistics unit.
That compare reaches the ports only through ``writeback_more_new``, which
is ANDed with ``writeback_active_new``, and its branch is taken only on
``job_setting_stream``. That signal is set either by
``next_stream_setting``, which the exponent unit drives as the inverse of
its own next write-back state, or by a stream start one cycle after that
setting, when no write-back start can have been requested. The statistics
unit's write-back state is built to equal the exponent unit's in every
cycle, so ``writeback_active_new`` is 0 whenever the branch is taken and
the mutant cannot change an output. This is a reading of the RTL; it was
not proved, and no assertion or test checks it.

Not run here: the hand-off (``make handoff``, run from a clean clone of
commit 231bca9 and of the read-back's commit 53d0b35), and CI, which runs
on the landed commit.
