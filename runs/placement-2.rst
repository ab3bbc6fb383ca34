Placement 2: both levels after the input and crossing fixes
===========================================================

RTL of commit 8f4f859, netlists synthesized again, both levels placed; the
top uses the timing view of the placed slice.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before
     - WNS after
     - TNS after
     - hold (ideal clocks)
     - utilization
   * - ``epi_slice``
     - +30.7 ps
     - +28.3 ps
     - 0
     - -9.6 ps
     - 63.2%
   * - ``epi_top``
     - -52.3 ps
     - +29.4 ps
     - 0
     - -3.6 ps
     - 73.4%

Both levels meet the placement goal of -44 ps or better at SS. Hold at
placement is with ideal clocks and is repaired after the clock tree; the
slice's first clock tree stage gave +15.7 ps setup and +10.1 ps hold. The
remaining near-critical paths at the top are in the exponent unit
(``sum3_code`` to ``product4_value``) and the layer beat count, about 25 ps
short with ideal clocks before repair.

Not run here: routing, the top's trial global route after the fixes, and
sign-off timing with extracted parasitics.
