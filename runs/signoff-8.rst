Sign-off 8: the Route 7 trees without gate copies
=================================================

The sign-off ran on the working build of Route 7's layout 6 (commit 1773d39
flow, 8 threads), each level with ``signoff run signoff/LEVEL.toml -j 4``
side by side, and on layout 7 (commit bcdb27a, the repair stage aiming
20 ps over) for the top's slack alone. It is not a release run: it did not
start from a clean clone and the lock was not compared.

Slice
-----

``signoff run signoff/epi_slice.toml`` on the slice of layouts 6 and 7
(both use the same slice)::

    PASS  equiv        6 of 6 items passed, 381 s
    PASS  slack        36 of 36 items passed, 719 s
    PASS  clocks       10 of 10 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1896 s
    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 8903.6, recorded as 9141.3 (within 183)
    SIGNOFF FAIL epi_slice (not signed off): 28 passed; failed: record

Setup +15.5 ps, hold +11.0 ps, power 66.8 mW, wire 0.355 m, cell area
8,903.6 um2. Every check but ``record`` passed; the record still held
release 1.3's cell area (9,141.3 um2), 2.6% more than the LVT tree's slice
has. ``runs/signoff.csv`` now holds this run's setup, hold, power, wire and
cell area, so the next run compares against them.

Top
---

On layout 6 (``signoff run signoff/epi_top.toml``), stopped by hand after
the checks below, to free the machine for layout 7::

    PASS  equiv        6 of 6 items passed, 186 s
    PASS  crossings    7 of 7 items passed, 405 s
    FAIL  slack        35 of 36 items passed, 704 s
            fail setup/func/SS: -0.003972 ns (at least 0), west_oact_data[81] to u_west.slice_oact_data[465]$_DFFE_PP_/D; 4 of 26997 endpoints miss
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  power        4 of 4 items passed, 1294 s
    FAIL  clocks       14 of 16 items passed, 1649 s
            fail slew/func/TT: 90.902 ps (at most 60), u_scale.rcp_data[120]$_DFF_P_/CLK; 5 of 11657 pins over
    PASS  ir           2 of 2 items passed, 1690 s
    PASS  gatesim      24 of 24 items passed, 1822 s

It also passed lock, size, placement, structure, design, grid, rtl,
parasitics, electrical, corners, coverage, macros, bench, routing,
exceptions, constrained and sdc. DRC, mutants, levels and record had not
reported when it was stopped.

On layout 7, ``signoff run signoff/epi_top.toml --only slack``::

    PASS  slack        36 of 36 items passed, 314 s
    figures: period_ns=0.87 setup_slack_ns=0.005773 hold_slack_ns=0.006369

Open after this run
-------------------

* The top's clock slew at TT, 90.9 ps at five clock pins on layout 6, over
  the 60 ps limit, listed in ``signoff/pending``. The repair stage does not
  change the tree, so layout 7 is expected to show the same.
* The top's whole sign-off on layout 7 was not run, and neither level was
  run from a clean clone, so release 1.4 is not made.
