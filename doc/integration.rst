Integration notes
=================

These notes are for the chip team that places ``epi_top`` beside its matrix
array, weight loader and activation buffer. The ports and their protocols
are in the interface note; this page lists what the surroundings must do
and what the block assumes of them.

Placement and outline
---------------------

* The outline is about 595 x 336 um in the first placement and is computed
  by the layout scripts from the netlist, so it moves with the cell count.
  The partial-sum pins lie along the north edge, each slice's 128 bits above
  that slice; the west streams on the west edge, the register port on the
  east edge, and the results, ``clk``, the resets and the scan pins on the
  south edge.
* Every third M7 track, counted from the block's west edge on its own M7
  track grid (first track at x = 0.016 um, pitch 0.064 um, reserved tracks
  at x = 0.144 + 0.192 k um), carries no metal of this block. The chip's
  core-to-network buses may use them over the whole outline. The block uses
  M2 to M7 for signals and M8 and M9 for power.

Power
-----

* The block's supply pins are its M9 straps (1.6 um wide at a 25 um pitch).
  The drop budget inside the block is 2.5% at the top and 0.5% in each
  slice, from the chip's bumps. The analysis assumes an interleaved VDD and
  VSS bump array at 50 um or less per rail, each bump feeding the M9 straps
  beneath its pad at several points. A coarser bump array needs a new
  analysis.
* SRAM power for the analysis is taken as 2.5 mW (256x128), 1.0 mW
  (256x32), 4.0 mW (256x256) and 0.8 mW (128x64).

Clocks and resets
-----------------

* ``clk`` (870 ps) enters at the middle of the south edge and ``reg_clk``
  (5 ns, asynchronous) at the east edge. Port budgets count from the mean
  clock arrival at the block's registers.
* Both resets are synchronized inside the block. Each must be held low for
  at least 8 cycles of its own clock.
* The matrix array's credit count must reset with the block's core reset,
  since the block holds no credit for the array after reset.

Partners
--------

* The array sends a beat only with a credit in hand and holds at most 15.
  Full rate at N = 32 needs it to send in the cycle after it sees a credit,
  and the loader to send a group's five activation beats back to back.
* The activation buffer takes every south beat; there is no ready.
* The weight loader receives the smoothing exponents on ``west_sexp_*`` at
  its own pace, folds them into the next pass's weights and returns them in
  the column words at the next table load.

Scan
----

Nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` each run through a top
segment and then slices 0 to 3, and chain 8 holds the ``reg_clk`` flops
alone. ``scan_en`` high selects shift; both clocks run at 10 ns in shift.

Hand-off views
--------------

``make`` builds the hand-off views of each level into ``build/``: GDS, LEF,
Liberty at the slow and fast corners, the netlist, SPEF and SDC. In this
release the flow ends at placement, so only the netlists, the slice's LEF
and Liberty (from the placed slice) and the SDC are built; GDS, SPEF and the
routed views are open.
