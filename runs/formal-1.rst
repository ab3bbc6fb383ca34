Formal 1: the statistics units' stream setting
==============================================

Survivor 90 of the release run's top draw (Sign-off 3) holds the compare
``writeback_next_new != stream_setting_beats`` of a statistics unit at 0.
That compare is used only in the branch taken on ``job_setting_stream``, and
reaches the outputs only through ``writeback_more_new``, which is gated by
``writeback_active_new``. The mutant therefore changes no output if no unit
ever sees ``job_setting_stream`` and ``writeback_active_new`` together.

We proved that property with ``make formal`` (tests/formal). The model holds
the reset unit, the layer unit, the exponent unit and the four statistics
units, connected as in the top. The SRAM macros are cut and their read data
is free in every cycle, and every other input of the model is free as well,
so the model allows more than the top does. Reset is held for the first four
clock edges and is free afterwards. The clock toggles on every other solver
step. RTL assertions inside ``ifndef SYNTHESIS`` are not read.

.. list-table::
   :header-rows: 1

   * - task
     - expected
     - result
     - time
   * - ``setting``: no unit sees the setting select during write-back
     - PASS
     - PASS (abc pdr)
     - 612 s
   * - ``setting_broken``: the exponent unit's ``next_stream_setting`` tied
       to 1
     - FAIL with a trace
     - FAIL, counterexample at step 25
     - 6 s

The bad input fails as expected: after reset the layer enters write-back, the
write-back start and the stream start rise together, and a cycle later the
tied setting selects the stream while the write-back start sets
``writeback_active_new``.

The solver's time varies widely with small changes of the model. Earlier
versions of the same files proved in 273 s and 600 s, while two others were
stopped unproved after 32 and 8 minutes. ``make formal`` has a limit of one
hour for each task.

Not decided
-----------

The direct miter of survivor 90 (``make formal-mutant90``: a second copy of
the units with the compare held at 0 in every unit, each output and SRAM
port asserted equal to the first copy's) was stopped after 32 minutes with 3
of its 20 assertions proved. Its bad input, the compare of line 544 held at 0,
fails in 206 s with differing write-back outputs. Survivor 90 therefore stays
listed: the property that the reading of the RTL relies on is proved, the
equivalence itself is not.

Weaknesses
----------

* The model's connections are written out in tests/formal, not taken from
  the top's RTL, so a later change of the top's wiring needs the same change
  there.
* In the miter, registers without a reset start at zero in both copies.
* The compare of line 538 held at 0 gave no counterexample in 10 minutes, so
  it may be unobservable too; that was not pursued.
