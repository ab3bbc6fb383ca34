Sign-off 1: whole runs of both routed levels
============================================

RTL of commit bafc02c (RTL freeze), layouts of Route 1 with the scan
enable's tree, the slice's 2.7 um M5 straps and the allowed unread inputs.
Each level was run once whole with ``--record``, the slice first, since the
top's ``levels`` check needs the slice's pass on the same GDS and RTL.

Slice
-----

``signoff run signoff/epi_slice.toml --record`` took 37 minutes::

    PASS  structure    7 of 7 items passed, 115 s
    PASS  bench        14 of 14 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 501 s
    PASS  slack        36 of 36 items passed, 521 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  rtl          7 of 7 items passed, 1348 s
    PASS  routing      6 of 6 items passed, 1475 s
    PASS  gatesim      22 of 22 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  ir           2 of 2 items passed, 1830 s
    PASS  clocks       10 of 10 items passed, 2231 s
    SIGNOFF PASS epi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off 1
     - first whole run (Route 1)
   * - setup slack
     - +21.8 ps
     - +20.7 ps
   * - hold slack
     - +6.4 ps
     - +4.2 ps
   * - static IR drop (limit 0.5%)
     - 0.32%
     - 0.64%
   * - scan enable slew at SS (limit 320 ps)
     - within limits
     - 363 ps
   * - power
     - 66.8 mW (SRAMs 38.8 mW)
     - 66.5 mW
   * - clock latency, skew, port skew
     - 380 ps, 27.9 ps, 11.8 ps
     -
   * - utilization
     - 65.69%
     - 65.81%

``record`` wrote the run's figures to ``runs/signoff.csv`` and compared
nothing; later runs are compared with them.

Top
---

``signoff run signoff/epi_top.toml --record``, on the top built on the
signed-off slice::

    FAIL  structure    5 of 6 items passed, 73 s
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ... and 11 more
    PASS  crossings    7 of 7 items passed, 162 s
    PASS  bench        15 of 15 items passed, 258 s
    FAIL  electrical   12 of 13 items passed, 275 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: reg_rst_n, west_oact_data[36], west_oact_data[41]
    PASS  slack        36 of 36 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 342 s
    FAIL  equiv        5 of 6 items passed, 437 s
            fail macros: 8 of 3768 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ... and 3 more
    FAIL  gatesim      11 of 22 items passed, 438 s
            fail final/test=workload: fails from seed1, seed2: %Error: epi_slice.sv:264: Assertion failed in epi_tb.dut.u_u_slice0
    PASS  power        4 of 4 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 1102 s
    PASS  routing      6 of 6 items passed, 1258 s
    FAIL  ir           1 of 2 items passed, 1346 s
            fail drop/VSS: 4.1744 % (at most 2.5), 29.2 mV at u_olist.u_high.u_macro (8.36, 10.416)
    PASS  clocks       16 of 16 items passed, 1504 s
    PASS  sdc          23 of 23 items passed, 1511 s
    FAIL  rtl          4 of 6 items passed, 1551 s
            error registers: 227 of 6227 registers' next states are undecided, with differences elsewhere: u_exponent.collected[0], ...
            fail macros: 8 of 3768 macro inputs differ from the RTL: u_slice0/scan_in[0], ... and 3 more
    PASS  lvs          7 of 7 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 3344 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=303.77 period_ns=0.87 setup_slack_ns=0.034907 hold_slack_ns=0.006626 ... lane_efficiency=1
    SIGNOFF FAIL epi_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, ir, electrical

The run took 56 minutes, drc 34 of them. Setup +34.9 ps, hold +6.6 ps,
clock skew 51.9 ps and port skew 22.4 ps; coverage 98.9% of lines and
98.6% of branches; mutants 93.3% and 85.0%; 218,483 cells over all levels.
Its figures are recorded in ``runs/signoff.csv``.

Every miss stands in ``signoff/pending``:

* structure: ``reg_wdata[31:16]`` are unread, since no register field lies
  above bit 15. They are allowed since, with that reason; not run again.
* electrical: three ports lost their buffers in the repairs after
  ``buffer_ports``. The flow has to put port buffers back after repair.
* equiv and rtl: the scan stitching feeds ``u_slice0/scan_in[7:0]`` from the
  top's chain segments, where the RTL ties them to ``scan_in[7:0]``;
  ``[[inserted]]`` names only the top's own scan ports. rtl also leaves 227
  registers of the exponent unit undecided beside that difference. The own
  proof (``make equiv``, scan held off, the slice pins tied as in the RTL)
  finds both final netlists equivalent.
* gatesim: from random starts the slice's ``lane_in_step`` assertion, whose
  slice the top's gate-level run simulates as RTL, fires before the slice's
  reset has acted. The synthesized netlist's runs and the slice's own runs
  pass. The fix is an RTL change to the assertion's enable, which needs the
  slice signed off again.
* ir: VSS drops 4.17% at the list SRAM in the south-west corner, about
  50 um from the nearest VSS pad of the bump assumption (VDD passes). The
  grid over the list SRAMs, or the VSS rows of the bump plan, has to change.
