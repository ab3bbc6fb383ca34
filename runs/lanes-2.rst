Lanes 2: every lane count from 2 to 4
=====================================

The block was built and signed off at LANES = 4 only. At LANES = 3 it
elaborated, but the exponent write-back and the west exponent stream lost
channels, because a 16-channel exponent beat does not line up with 12-lane
column blocks (design review, R20 and Not covered). The mapping of every
west beat, table word and exponent to slices and lanes is now written for
each lane count (interface note, Lane counts and Exponent stream;
specification, Exponents and write-back), and the RTL follows it.

Cause
-----

Each statistics unit worked in jobs of one west beat, 16/L column blocks
and four channels. At L = 12 the integer division gave one block, so the
fourth channel of a job was lane 0 of the next block, and the exponent unit
placed the units' parts at beat positions that only exist when L divides
16. The layer also counted its stream as N/16 beats, which drops the last
eight channels when N is an odd multiple of 24. A further fault held at
LANES = 2 and 3 alike: start accepted N up to 4096, while the 256-word
column memories hold 256 L columns (2048 and 3072).

Fix
---

At LANES = 3 a job is one column block of three channels a unit, and the
write-back sends it directly, as at LANES = 4. The exponent unit packs the
blocks into 16-channel beats, four blocks to three beats, keeping the
channels of an open beat in a 96-bit register and sending a last half beat
where the layer ends on one. The units' stream credits return as blocks
leave the exponent unit's queues. Start refuses N above 256 L. At LANES = 2
and 4 the jobs and the stream logic are those of a40912a, selected by
generate blocks.

Checks
------

``make equiv-rtl`` proves the RTL of both levels at LANES = 4 against
a40912a, register by register, with every register paired by name:

.. code-block:: text

   epi_slice: a40912a against the working tree
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
   registers paired 10171 without partner [0, 0]
   epi_top: a40912a against the working tree
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming control_rule: off ...
   registers paired 11728 without partner [0, 0]

``make equiv-rtl-cases`` changes ``columns[12:4]`` into ``columns[11:3]`` in
a copy of the top's layer state, and the proof ends ``NOT-EQUIVALENT (exit
1)`` at ``u_layer.layer_beats16_reg``. A report with 40 unpaired registers a
side, from a first setup that kept the golden in word cells, fails the
pairing check. The references lower their x constants to 0 on both sides
(one in the slice, seven at the top, all case defaults); the same proofs
with the golden's x left free had passed first, so none of them can be
seen at a register or port.

``make elaborate-lanes`` passes at LANES = 2, 3 and 4. At LANES = 4 the
unit targets pass: ``lane-test`` (epi_lane_tb PASSED), ``slice-test`` (PASS
slice smoke, 256 results, with and without gaps), ``latency`` (13518
passed, 0 failed), ``xprop`` (768 passed, 0 failed) and
``bench-assertions`` (12 of 12 runs, BENCH PASS). ``pytest tests`` passes
133 tests.

A testbench kept out of the repository drove epi_top with the reference
model's layers at each lane count: tables, activations, partial sums,
start, end and the exponent stream, with the loader's ready low in up to
70% of cycles, two to five layers a run, a later layer reusing the written
back column words, and N from 2L to 256 L. Results, outlier beats and
exponent beats matched the model at every count: 153 checks at LANES = 2,
159 and 211 at LANES = 3 and 162 at LANES = 4 in the short runs, and 2,312,
2,440 and 2,568 at N = 2048, 3072 and 4096. The RTL of a40912a failed it at LANES = 3 with 73 of 156 checks.
Since that testbench is not committed, these figures cannot be repeated
from the repository.

Synthesis
---------

``make synth-lanes SYNTH_LANES=N`` builds both levels from a copy of the
package with N lanes, in ``build/lanes<N>/``, with the slices as black boxes
at the top. The same target was run on an export of a40912a for the
before column. Cells, registers and area (um2, SRAMs included) are from
synthesis's own summary line; the slack is its estimate of the layout at
870 ps.

.. list-table::
   :header-rows: 1

   * - LANES
     - level
     - cells, a40912a
     - cells
     - registers
     - area
     - estimated slack
   * - 2
     - epi_slice
     - 25,914
     - 25,914
     - 5,938
     - 10,095.2
     - 0 ps
   * - 2
     - epi_top
     - 40,575
     - 40,621
     - 11,029
     - 17,855.8
     - -36 ps
   * - 3
     - epi_slice
     - 37,485
     - 37,485
     - 7,992
     - 14,824.9
     - +1 ps
   * - 3
     - epi_top
     - 44,259
     - 43,579
     - 11,124
     - 18,188.0
     - -36 ps (-73 ps before)
   * - 4
     - epi_slice
     - 48,402
     - 48,402
     - 10,046
     - 19,464.2
     - 0 ps
   * - 4
     - epi_top
     - 45,649
     - 45,649
     - 11,657
     - 18,480.3
     - -40 ps

The slice's RTL is unchanged, and at LANES = 4 both levels synthesize to
the same figures as before. The cell report passes at every count (SLVT
8.5%, 7.4% and 10.3% of the slice and 2.6%, 3.1% and 2.4% of the top for
LANES = 2, 3 and 4, no cell outside the approved list). The whole hierarchy
has 144,277 cells at LANES = 2 and 193,519 at LANES = 3, against 239,257 at
LANES = 4.

The top's estimate misses the clock at every count on the exponent stream's
output mux (``u_exponent.out_read`` to ``west_sexp_data``), also at LANES =
4 before the change. At LANES = 4 the routed top meets the clock (Sign-off
8).

Commands
--------

.. code-block:: text

   make elaborate-lanes
   make equiv-rtl equiv-rtl-cases
   make lane-test slice-test latency xprop
   make -j4 bench-assertions
   python3 -m pytest -q tests
   make synth-lanes SYNTH_LANES=2
   make synth-lanes SYNTH_LANES=3
   make synth-lanes SYNTH_LANES=4

Not checked
-----------

* The project's bench has not run at LANES = 2 or 3; its runs and the model
  at those counts are still to come.
* The equivalence proves LANES = 4 only. LANES = 2 and 3 change on purpose,
  and no proof covers their unchanged parts.
* No layout was made at LANES = 2 or 3, so the top's estimated miss there
  is not measured on a placed design.
* The synthesis target's check of the package's LANES line was seen to fail
  on a package without that line; nothing else of the target is checked.
