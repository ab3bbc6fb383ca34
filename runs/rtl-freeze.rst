RTL freeze
==========

The RTL is frozen at commit bafc02c (the hold of weight-maxima words for a
bank whose exponents still stream, the last change that the second design
review called for). The routing runs (Route 1) and the whole sign-off of the
slice (Sign-off 1) called for no further RTL change: every fault they found
was in the layout or the sign-off settings.

From this commit on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit message, and CI measures coverage
with every run (``signoff run --only lock,design,bench,coverage,mutants`` at
both levels).

Coverage at the freeze, whole sign-off runs of the routed levels (Sign-off
1; the slice is tested in place by the top's bench):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants (all, control)
   * - epi_slice
     - 100.0%
     - 100.0%
     - 93.3%, 90.0%
   * - epi_top
     - 98.9%
     - 98.6%
     - 93.3%, 85.0%

No coverage exclusion is listed.
