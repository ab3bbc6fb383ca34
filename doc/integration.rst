Integration notes
=================

These notes are for the chip team that places ``epi_top`` beside its matrix
array, weight loader and activation buffer. The ports and their protocols
are in the interface note; this page lists what the surroundings must do
and what the block assumes of them.

Placement and outline
---------------------

* The outline is 602.748 x 356.94 um in the first routed layout and is
  computed by the layout scripts from the netlist, so it moves with the slice's
  cell count.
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

* The block's supply pins are its M9 straps (1.6 um wide at a 25 um pitch,
  VDD and VSS alternating). The drop budget inside the block is 2.5% at the
  top and 0.5% in each slice.
* Bump assumption: each rail has bumps on a 50 um grid over the whole
  outline, the VSS rows 25 um from the VDD rows. Each bump's pad is 16 um
  square and centred on an M9 strap of its own rail, on every other strap of
  that rail, so that pads of one rail stand 50 um apart in both directions.
  The drop analysis feeds each strap at three points under each pad
  (``signoff/epi_top.bumps.toml``, written by ``scripts/bump_sources.py``
  from the routed grid). A coarser bump array, or pads off the straps, needs
  a new analysis.
* Each slice is fed at its M6 pin straps by the top's M8 straps above them.
* SRAM power comes from the SRAM models' Liberty views at the workload's
  activity: 38.8 mW of the slice's 66.5 mW in the first whole sign-off run
  of the routed slice (runs/route-1).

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

``make layout-slice layout-views layout-top`` builds the views of each level
into ``build/<level>/layout/``: ``final.gds``, ``final.def``, ``final.v``
(netlist without fill, decap and taps), ``final.spef`` (extracted
parasitics) and the SDC of each mode in ``constraints/``. The slice also
gets ``epi_slice.lef`` (abstract with the pin edges open on M5) and
``epi_slice_SS.lib``, ``epi_slice_TT.lib`` and ``epi_slice_FF.lib``, each
written in a session of its own from the routed slice, from constraints
without ``set_driving_cell``.
