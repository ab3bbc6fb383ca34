Placement 1: first placement of both levels
===========================================

Both levels were placed at full size with scan flops, clock gates, 5% OCV
and the uncertainties (RTL of commit 77fb2f0, ideal clocks).

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - utilization
     - trial global route
   * - ``epi_slice``
     - +30.7 ps
     - 0
     - 63.2%
     - 1 track of overflow
   * - ``epi_top``
     - -52.3 ps
     - -144.3 ps
     - 73.3%
     - 12,182 tracks of overflow

Two paths set the top's slack:

* ``north_psum_valid`` fed 40 endpoints in each slice through three cells,
  clock gates among them, so the slice's timing view asked for it 378 ps
  before the clock. The valid reaches slices 0 and 3 across up to 300 um of
  the north strip and arrived at 515 ps: -49 ps.
* The register crossing ran from the held address (``reg_clk``) through the
  whole register decode into the read data and the error register, 733 ps
  against the 870 ps bound of the crossing.

Fixes, in the RTL: the slice takes ``north_psum_valid`` and ``lyr_start``
only into registers, and advances its counters from the port register's
valid (commit 8f4f859); the core copies the held request once the
synchronized request is seen and decodes the copy a cycle later (commit
08cd6ae). Latency, throughput, the bench and the reset check were run again
and are unchanged. Placement 2 has the result.

The top's trial global route overflows in the band, where the statistics
crossbar brings four 256-bit buses together. That is open.
