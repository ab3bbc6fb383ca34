Lanes 1: the bench at LANES = 2 and 3
=====================================

The block is built and signed off at LANES = 4, and the requirements allow 2
to 4 lanes a slice with the throughput following (L = 4 x LANES partial sums
and results a cycle). Until this run the bench had only run at LANES = 4. We
ran the reference model and the bench at LANES = 2 and 3 on the RTL of commit
a40912a, recorded what failed, and ran them again after the lane-count
mapping was written into the specification and the interface note (commit
9b65200) and the RTL followed it (commit ce9527d). Every bench run here is
``poppy sim`` through ``tools/sim.mk``, one thread a run and at most four
runs at a time, with each lane count built from its own copy of
``epi_pkg.sv`` as ``make elaborate-lanes`` does.

Before the fix
--------------

The case generator had 16 lanes written into it, so it first learnt the lane
count (commit 3068c12). Every case keeps its number of column blocks, so N
scales with L (N = 32 becomes 16 at LANES = 2 and 24 at LANES = 3), and a
listed channel that falls beyond the narrower layer is moved into it. The
reference model already took the lane count, and the cases at LANES = 2 and 3
came out of it with every assertion of the generator met. The LANES = 4
cases regenerate byte for byte.

The bench of a40912a, unchanged, failed every one of its twelve runs at both
lane counts on its own 16-lane assumptions, before it could judge the RTL.
It counts N/4 beats a group, compares result beats as 128 bits, paces
weight-maxima words by address parity and takes 16 and 48 as widths that a
start refuses:

.. code-block:: text

   LANES = 2 small:      ERROR ... cycle 618 [small]: credit 9 granted before the activations of its group
   LANES = 3 sustain256: ERROR ... cycle 694 [sustain256]: result beat 0 (group 0 block 0 token 0): scale 0000
                         data 0000432efff70b49..., expected scale 432e data 00000000fff70b49...
   LANES = 2 tables:     ERROR ... cycle 2654 [tables]: 2049 table words in address order took 2561 cycles

We then made the bench lane-count aware (commit 0046614, listed below) and
ran it on the same RTL. These are the failures that the RTL change answers.

.. list-table:: Bench of commit 0046614 on the RTL of a40912a, cases of 3068c12
   :header-rows: 1

   * - LANES
     - run
     - first failure (cycle)
     - field
     - first wrong channel
   * - 2
     - ``registers``
     - start with N = 2064 accepted (4510); the run hung
     - start refusal, seen as ``west_tbl_ready`` falling
     - none, N is above 256 L = 2048
   * - 2
     - the other eleven
     - pass
     -
     -
   * - 3
     - ``workload``
     - exponent beat 0 (22567), 192 errors
     - ``west_sexp_data``
     - 13
   * - 3
     - ``sustain256``
     - exponent beat 0 (1871), 12 errors
     - ``west_sexp_data``
     - 14
   * - 3
     - ``sustain32``
     - exponent beat 0 (1049); no progress after cycle 1954
     - ``west_sexp_data``, then the layer's second beat never came
     - 13
   * - 3
     - ``small``
     - exponent beat 0 (815); no progress after cycle 1890
     - ``west_sexp_data``, then the second beat never came
     - 13
   * - 3
     - ``registers``
     - start with N = 3096 accepted (4510); the run hung
     - start refusal
     - none, N is above 256 L = 3072
   * - 3
     - ``layers``
     - exponent beat 0 (2950); result beat 3 of the next layer (2978); hung
       waiting for the stream of its N = 24 layer
     - ``west_sexp_data``, then ``south_result_data`` and ``south_scale``
       from column words written back wrong
     - 13, then 0
   * - 3
     - ``outliers``
     - exponent beat 0 (848); no progress after cycle 6362
     - ``west_sexp_data``
     - 13
   * - 3
     - ``boundary``
     - exponent beat 0 (861); hung waiting for the stream of an N = 24 layer
     - ``west_sexp_data``
     - 14
   * - 3
     - ``resets``
     - exponent beat 0 (1032), 156 errors
     - ``west_sexp_data``
     - 13
   * - 3
     - ``credits``
     - exponent beat 0 (814); no progress after cycle 9304
     - ``west_sexp_data``
     - 13
   * - 3
     - ``streams``
     - exponent beat 0 (844), 684 errors
     - ``west_sexp_data``
     - 13
   * - 3
     - ``tables``
     - exponent beat 0 (6136), 2935 errors
     - ``west_sexp_data``
     - 13

The first beat of every LANES = 3 stream shows the loss:

.. code-block:: text

   LANES = 3 small: ERROR 708.615 ns cycle 815 [small]: exponent beat 0 (beat 0 of its layer), first wrong
   channel 13: 0c000007060d0f00080809000e000909, expected 0c0e0a07060d0f00080809000e000909

The exponent unit put exponent j of unit s at position L (j div LANES) +
LANES s + j mod LANES of the beat. At L = 12 that leaves positions 13 and 14
(lanes 1 and 2 of slice 0 in block 1) at zero and drops the exponents that
fall at 16 and above, so no later beat lines up with its channels either.
Where channel 14 is first, channel 13's exponent happened to be zero. A layer whose N is an odd multiple of 24 also
lost the last half beat, so the loader waited for good (``small``,
``sustain32``, ``outliers``, ``credits``, ``boundary``, ``layers``). At both
lane counts a start was accepted for N up to 4096, beyond the 256-word column
memories.

Cause and fix
-------------

The exponent jobs were west beats of 16 channels, with each statistics unit
computing its four channels of the beat. That holds while a beat is one or
two whole blocks (LANES = 4 and 2), and not at LANES = 3, where 16 channels
cut the 12-lane blocks. The interface note now gives the channel of every
port, table and statistics entry by design review R20's rule (channel c on
lane c mod LANES of slice (c mod L) div LANES), ceil(N/16) exponent beats
with zeros beyond N, the LANES = 3 packing of four blocks into three beats,
and starts refused above N = 256 L. At LANES = 3 the RTL now computes one
block a job and packs the blocks into west beats.

Model, cases and bench
----------------------

* The model names the slice and lane of each channel and the statistics
  units of each weight-maxima word, and its tests run at LANES = 2, 3 and 4
  (channel rule, units a word reaches, lanes beyond the slice, refused
  widths, a layer, and the last half beat at LANES = 3). The old 16-lane
  rule, (c mod 16) div 4, fails them at LANES = 2 and 3.
* Cases below four lanes carry hashed upper lanes in column words and
  outlier-weight words for lanes from L up, inside the layer's blocks, all of
  which the block must drop. They live in ``tests/cases_lanes2`` and
  ``tests/cases_lanes3``, generated by ``model/gen_cases.py --lanes``.
* The bench takes its case folder from ``+cases``, counts 4N/L beats a
  group, refuses N at L, 3L, 2L - 1, 256 L + 2L, 8160 and, below four lanes,
  4096, and paces weight-maxima words by the statistics units that they
  write. A failure names the first wrong channel or field, and a case of
  another lane count or a missing case file stops the run.
* The reset run ``resets`` now holds the stream of its wide layer halfway
  before the core reset, because at LANES = 2 the stream of 128 beats had
  ended before the reset came. This adds 12 cycles to the run at LANES = 4
  (50,918 to 50,930). Every other LANES = 4 run gives the cycle count it gave
  before.

After the fix
-------------

Commit 93e2030, with the RTL of ce9527d merged. All twelve runs at
each lane count, LANES = 2 and 3 through ``make bench-lanes`` with all
twelve tests named, LANES = 4 through ``make bench-assertions``:

.. list-table:: Bench runs after the fix (cycles of each run)
   :header-rows: 1

   * - run
     - LANES = 2
     - LANES = 3
     - LANES = 4
   * - ``workload``
     - pass, 23,625
     - pass, 24,901
     - pass, 25,803
   * - ``sustain256``
     - pass, 3,194
     - pass, 3,194
     - pass, 3,280
   * - ``sustain32``
     - pass, 1,861
     - pass, 2,033
     - pass, 2,033
   * - ``small``
     - pass, 1,717
     - pass, 1,970
     - pass, 1,970
   * - ``registers``
     - pass, 9,562
     - pass, 9,648
     - pass, 9,487
   * - ``layers``
     - pass, 13,481
     - pass, 13,872
     - pass, 14,050
   * - ``outliers``
     - pass, 6,234
     - pass, 6,441
     - pass, 6,550
   * - ``boundary``
     - pass, 15,843
     - pass, 16,378
     - pass, 15,930
   * - ``resets``
     - pass, 49,677
     - pass, 51,114
     - pass, 50,930
   * - ``credits``
     - pass, 8,476
     - pass, 9,424
     - pass, 9,252
   * - ``streams``
     - pass, 40,631
     - pass, 42,884
     - pass, 43,418
   * - ``tables``
     - pass, 36,045
     - pass, 37,257
     - pass, 36,953

The sustained runs measure L partial sums in and L results out a cycle at
every lane count (``workload``, ``sustain256`` and ``sustain32`` alike):

.. code-block:: text

   LANES = 2 workload: FIGURE psums_per_cycle 8.000   FIGURE results_per_cycle 8.000   FIGURE lanes 8
   LANES = 3 workload: FIGURE psums_per_cycle 12.000  FIGURE results_per_cycle 12.000  FIGURE lanes 12
   LANES = 4 workload: FIGURE psums_per_cycle 16.000  FIGURE results_per_cycle 16.000  FIGURE lanes 16

At LANES = 2 and 3 every two weight-maxima words share a statistics SRAM, and
``tables`` measured its in-order load at two words in four cycles (2,049
words in 2,561 cycles at LANES = 2 and 2,817 at LANES = 3), as the pace rule
gives. The sign-off's bench (``signoff run signoff/epi_top.toml --only
bench``, in Verilator at LANES = 4) passes 16 of 16 items on the final
bench, with its figures at 16.

Short bench in CI
-----------------

``make bench-lanes`` generates the cases of each lane count from the model,
fails when they differ from the committed folder, and runs ten tests at
LANES = 2 and 3 (all but ``workload`` and ``boundary``). A run passes only
with a simulator exit of zero and the bench's pass line, and a sustained run
only with both figures at L. The simulator evaluates the design's assertions
in these runs, as in ``make bench-assertions``. The target is one of the
CI's unit targets. With ``make -j3`` it takes 12.6 s, and ``make -j3
ci-units`` went from 7.7 s to 18.1 s.

We saw it fail on three bad inputs, each in the work tree only:

.. code-block:: text

   # the LANES = 4 case small put in place of tests/cases_lanes2/small
   FAIL LANES = 2: tests/cases_lanes2 differs from the model's cases

   # the same case given straight to the bench at LANES = 2
   ERROR 78.836 ns cycle 91 [small]: case small layer 0: N = 32 with 16 result beats is not a layer of 8 lanes

   # the model keeping outlier-weight words for lanes from L up (lane taken mod L)
   FAIL LANES = 3: tests/cases_lanes3 differs from the model's cases
   # and with the folder regenerated from that model
   LANES = 3 layers: ERROR 566.805 ns cycle 652 [layers]: result beat 0 (group 0 block 0 token 0), first
   wrong channel 0 (lane 0): scale 42c3 data 00000000f5b78c15..., expected scale 761d data 00000000000000...

The model's tests failed on that change too (``test_lanes_beyond_the_slice_are_ignored``).

Not run
-------

* Synthesis, layout, gate-level simulation, equivalence and the mutants at
  LANES = 2 and 3. The sign-off's bench in Verilator runs at LANES = 4 only;
  at LANES = 3 Verilator was run as a lint of the bench and design, with no
  error.
* In CI the short bench leaves out ``workload`` and ``boundary`` at LANES =
  2 and 3; they passed in the full runs above.
* The cases below four lanes are the LANES = 4 scenarios at the same block
  counts, so they add no scenario of their own beyond the dropped words, and
  a few listed channels move. Peeks of channels from 256 L up read zero, as
  those channels have no entry.
* The meeting of an ``ERROR`` write of 1 with a new error is still without a
  directed case, at every lane count (Interface 1).
