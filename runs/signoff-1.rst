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
