Mutants 1: survivors and the cases that answered them
=====================================================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic at each level, and the bench must catch 26 and 14.

The first run at the slice (bench of commit 8e9e4e8) failed: 6 of 30
survived. Each needed a value the bench did not send:

* an infinity or NaN in an outlier activation or weight at position 6;
* a token input scale of zero while the side terms are live;
* smoothing that saturates or flushes in lane 2;
* a zero main term beside inexact side terms;
* sums whose leading one sits in rare positions in lane 3;
* terms whose exponents tie in the max-key select of lane 0.

The boundary run gained four layers with these values in every lane and
every position, and the outlier run a zero and a subnormal input scale
(commit b5f6e2c). The same draw then gave:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``epi_slice``
     - 28 of 30
     - 18 of 20
   * - ``epi_top``
     - 27 of 30
     - 17 of 20

Survivors still standing, each a weakness of the bench:

* slice 9 (max-key constant in lane 0) and 10 (a node of the sum's
  leading-one count in lane 3): no run reached them;
* slice 94 (the weight read enable during a table load) and 99 (the reset
  of the partial-word age counter): their effect stays inside the slice;
* top 11 (the alignment sticky of side term 6 in one lane), 23 (a node of
  the partial sum's leading-one count in one lane), 25 (an idle output bit
  of a column-word SRAM wrapper, which no register loads), 91 (the
  partial-word age condition) and 97 and 101 (tracking and write-back
  state around the layer's end).

Coverage over the nine runs, measured once before the last boundary
layers: 97.2% of lines and 96.2% of branches.
