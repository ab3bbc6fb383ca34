Integration notes
=================

These notes are for the chip team that places ``epi_top`` beside its matrix
array, weight loader and activation buffer. The ports and their protocols
are in the interface note; this page lists what the surroundings must do,
what the block assumes of them, and which views it is handed over with.

Placement and outline
---------------------

* The outline is 633.096 x 333.18 um (1.900:1, 210,935 um2), computed by the
  layout scripts from the slice's width (147.96 um), so it moves with the
  slice (Hold 2).
* The partial-sum pins lie along the north edge, each slice's 128 bits above
  that slice. The west streams (tables, activations, exponents) lie on the
  west edge, the register port on the east edge between 85 and 97.2 um, and
  the results, ``clk``, the resets and the scan pins on the south edge,
  except ``scan_in[0]``, which enters on the west edge just above the band.
* Every third M7 track, counted from the block's west edge on its own M7
  track grid (first track at x = 0.016 um, pitch 0.064 um, reserved tracks
  at x = 0.144 + 0.192 k um), carries no metal of this block. The chip's
  core-to-network buses may use them over the whole outline. The block uses
  M2 to M7 for signals and M8 and M9 for power, and its abstract obstructs
  every other M7 track and all of M8 and M9.

Power
-----

* The block's supply pins are its M9 straps (1.6 um wide at a 25 um pitch,
  VDD and VSS alternating). Static drop is 3% a rail: 0.5% in each slice,
  measured from its pins, and 2.5% in the top.
* Bump assumption: each rail has bumps on a 50 um grid over the whole
  outline, the first VSS row 8 um above the south edge and the VDD rows
  17.5 um above the VSS rows, each rail's first column on its westmost M9
  strap. Each pad is 16 um square and centred on an M9 strap of its own
  rail, so pads of one rail stand 50 um apart in both directions, and the
  drop analysis feeds the strap at three points under each pad
  (``signoff/epi_top.bumps.toml``, written by ``scripts/bump_sources.py``
  from the routed grid, compared by ``make check-bumps``). The lower list
  SRAM, the worst place, dropped 2.75% on VDD with the VDD rows 25 um above
  VSS rows that started at 12.5 um, 2.60% with them 17.5 um above, and 2.05%
  with the rows as given here, so a coarser array, another row offset or
  pads off the straps needs a new analysis.
* Each slice is fed at its M6 pin straps by the top's M8 straps above them.
* The SRAM views are typical only. The IR analysis takes the 256x128,
  256x32 and 128x64 SRAMs at 3.2 mW, their Liberty power at the workload's
  activity, and the 256x256 SRAMs at 4.1 mW, their Liberty power (3.3 mW)
  with 0.8 mW added, so that each is at or above the specification's figure.

Clocks and resets
-----------------

* ``clk`` (870 ps) enters at the middle of the south edge and ``reg_clk``
  (5 ns, asynchronous) at the east edge. Port budgets count from the mean
  clock arrival at the block's registers, as the SDC of each mode states.
* The 256 activation copies of slices 2 and 3 (``u_west.slice_oact_data``
  bits 256 to 511) and the 14 bits of the activation stream's group counter
  (``u_west.groups_left``) capture their west inputs about 35 ps after the
  other registers of their leaves (slice 3's copies, bits 384 to 511, about
  70 ps after), for pin timing. The top's sign-off lists these 272 as
  registers clocked apart and holds the rest of the port registers to the
  43.5 ps window around the mean.
* The block's clock insertion, the mean arrival at the top's registers at
  SS without derates, is 455.5 ps (285.1 ps at FF). The registers arrive
  between 437.2 and 543.0 ps at SS, the latest being slice 3's activation
  copies; the slice pins are reached at 162.6 ps. The SRAMs are clocked
  ahead of the registers (411.5 ps at the top, 224.8 ps in the slice
  against its registers' 276.8 ps).
* ``scan_in[0]`` and ``scan_in[2]`` enter on the west edge just above the
  band, beside slice 0's chain inputs; the other scan pins stay on the south
  edge. Each scan chain runs from the latest clock leaf to the earliest
  between its first and last flops.
* Both resets are synchronized inside the block. Each must be held low for
  at least 8 cycles of its own clock.
* The register port crosses with a four-phase handshake inside the block; the
  interface note gives the outcome of a reset of either domain in each phase.
* The matrix array's credit count must reset with the block's core reset,
  since the block holds no credit for the array after reset.

Crossings between the clocks
----------------------------

Every path between ``clk`` and ``reg_clk`` lies inside the block. The
register port's inputs are captured and its outputs launched by ``reg_clk``
registers only, and the handshake levels, the held request and the read data
cross between registers of the block. The top's SDC bounds these paths at
870 ps with the clock latency ignored and takes them out of hold, and the
top's sign-off holds them to that. A timing view holds no path between two
registers, so neither the views nor the chip need anything of these
exceptions.

The reset pins are the only pins that the views check against both clocks,
because each enters a synchronizer in both domains:

.. list-table::
   :header-rows: 1

   * - pin
     - checks in the views
     - at the chip
   * - ``rst_n``
     - setup against ``clk`` and ``reg_clk``, no hold
     - ``set_max_delay 870 -ignore_clock_latency``
   * - ``reg_rst_n``
     - setup against ``reg_clk`` and ``clk``, no hold
     - ``set_max_delay 870 -ignore_clock_latency``

The top's SDC gives each reset pin a bound of 870 ps with the clock latency
ignored and no hold check. The views leave out the hold checks as well, but
they cannot carry the bound: a Liberty check is a value against a clock pin of the
cell, with the block's clock insertion delay folded in, and the format has no
delay bound apart from the clocks. Without the bound, a reset sent from a
register on one clock is timed against the other clock by the two waveforms
(-162 ps at ``rst_n`` and -334 ps at ``reg_rst_n`` for resets sent on
``clk``, on the SS view with clocks of 870 and 5,000 ps, Handoff 1). The chip therefore sets
``epi_top_instance`` to the block's instance and reads
``epi_top.integration.sdc``, which holds these lines::

    set_max_delay 870 -ignore_clock_latency -to [get_pins $epi_top_instance/rst_n]
    set_max_delay 870 -ignore_clock_latency -to [get_pins $epi_top_instance/reg_rst_n]

Each line replaces both clock checks at its pin by a path delay. Note that
the views' setup values count from the block's clock pins, so at the chip the
whole reset path, from its source to a synchronizer, may take 870 ps plus the
block's insertion delay at that synchronizer. The block's part of the path
is 27 ps from ``rst_n`` and 170 ps from ``reg_rst_n`` at SS. The lines serve
in shift mode too, whose SDC holds the same bound.

Partners
--------

* The array sends a beat only with a credit in hand and holds at most 15.
  Full rate at N = 32 needs it to send in the cycle after it sees a credit,
  and the loader to send a group's five activation beats back to back.
* The activation buffer takes every south beat; there is no ready.
* The weight loader receives the smoothing exponents on ``west_sexp_*`` at
  its own pace, folds them into the next pass's weights and returns them in
  the column words at the next table load. It must keep taking exponent
  beats while a weight-maxima word of the streaming bank waits.

Scan
----

Nine chains. Core chain c runs from ``scan_in[c]`` through slices 0 to 3
(1,256 flops each) and then through 1,431 of the top's own ``clk`` flops to
``scan_out[c]``, 6,455 flops in all; chain 8 holds the 75 ``reg_clk`` flops
alone (core chain 4 has 6,451). The scan flops have only an inverted
output; the shift check (``make scan-flush``) gives each chain's length and
polarity. ``scan_en`` high selects shift; both clocks run at 10 ns in
shift.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the committed files
into ``build/handoff/<level>/`` and reads each back.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
   * - ``<level>.gds``
     - the GDS that the sign-off reads, streamed from the routed DEF with the
       kit's cells; the SRAMs are their abstracts, since the kit has no SRAM
       layout, and the top holds the slice's own layout
   * - ``<level>.v``
     - the routed netlist for timing, without physical cells
   * - ``<level>.lvs.v``
     - the routed netlist with VDD and VSS, decaps kept, fill and tap cells
       left out (the kit's cell netlists have no fill and an empty tap)
   * - ``<level>.lef``
     - the abstract: closed layers with the pin edges opened; the top's
       leaves each reserved M7 track open by 0.048 um a side
   * - ``<level>_{SS,TT,FF}.lib``
     - timing models, each written in a session of its own from the
       extracted parasitics and the func SDC without ``set_driving_cell``;
       the port budgets they were made for are those of the func SDC
   * - ``<level>_{SS,TT,FF}.spef``
     - the extracted parasitics; the kit has one RC corner, so the three are
       the same
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraints of each mode
   * - ``epi_top.integration.sdc``
     - the chip's bounds on the top's reset pins (under Crossings between the
       clocks), copied from ``constraints/epi_top.integration.sdc``
   * - ``<level>.limits.toml``, ``<level>.cells.txt``
     - the level's limits and its cell report with the Vt mix and the count
       of instances outside the approved list

The router loads each LEF with its netlist, the timer each Liberty view,
Netgen each LVS netlist (with the kit's cell netlists, the SRAMs and the
slice as black boxes) and KLayout each GDS; ``scripts/check_handoff.py``
stops the build if a view does not load, if a view's pins differ from the
netlist's ports or if a reserved M7 track is closed. The timer also reads
the top's integration constraints with each Liberty view, and the build
stops if they name anything but a pin of the view, leave out a pin that the
view checks against both clocks, or leave a bounded pin without a path
delay.
Estimates: the SRAM views are typical only, and a model's ``area`` is its
cells' area, not the outline. The top's models need nothing of its
clock-to-clock exceptions and leave out the reset pins' hold checks as its SDC
does, but they cannot hold the reset pins' bound, which the chip takes from
``epi_top.integration.sdc``. Measured from the block's clock pins, that bound
leaves 850 ps to ``reg_rst_n`` and 1,022 ps to ``rst_n`` at SS with ideal
clocks (Handoff 1). The LVS netlists are loaded and their pins and instances
counted, but only the sign-off compares them with a layout, and Netgen takes
a black box's pins from its instances, so a misnamed SRAM or slice pin is not
seen at this step.

Status
------

Release 1.9 is the run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 26ba231 (Sign-off 18). The RTL is release 1.8's and
the slice's layout release 1.7's; the top's layout is new, with its pins
where release 1.8 put them. Both levels give SIGNOFF PASS. The top's setup
at SS passes by 9.2 ps and its hold by 9.4 ps; the slice's by 22.8 ps and
11.1 ps. The block's own clock report misses the 450 ps aimed at for the
top's mean insertion (455.5 ps; its skew, 105.9 ps, meets the 110 ps), the
flat skew is 120.0 ps against 110 ps, the top's setup misses the +10 ps
aimed at, and the hold-buffer shares (5.7% and 5.3%) miss 5%. Those misses
stay in the project's open items, so by the project's own rule the block is
not counted as signed off, although the sign-off passes at both levels. The
README gives each figure with its run and commit. Release 1.9 replaces
release 1.8.
