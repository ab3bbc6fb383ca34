Route 4: the west input registers and sizing on the routed top
==============================================================

Sign-off 3 left three misses at the top, all on the paths of the west
inputs: setup -53.7 ps, slew on 15 pins and port skew on 8 registers. Each
input counts from the late mean clock arrival of the port registers and its
first register captures on its own early arrival, so 60 to 90 ps of the
475 ps budget go to derates and skew before any logic. Reading the placed
and routed top of Sign-off 3 showed where the rest went:

* The table registers (``stat_places``, ``column_slices``, ``is_stat`` and
  the others that decode ``west_tbl_addr``) stood up to 530 um east of the
  pins, drawn toward their loads beside the statistics units, which have
  most of a cycle.
* The activation copies of slices 1 and 2 stood up to 100 um east of
  their slices' west edges, and 21 copies up the channels and in the north
  strip, where the clock came 80 ps late (the port skew miss).
* The slew misses lay on nets that the tree stage's timing repair had
  buffered after the last design repair (11 on the scan enable's tree,
  which the sign-off times with the enable free), and the repair stage on
  the routed layout never repaired slew.

Each layout below starts from the routed slice of Sign-off 2 and runs the
top's stages with 4 threads. The router's figure is its own setup, TNS and
hold after the repair stage; the sign-off figures come from
``signoff run signoff/epi_top.toml --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router (setup, TNS, hold)
     - sign-off
   * - Sign-off 3
     - as released
     - -36.1, -407.3, +11.4 ps
     - setup -53.7 ps (51 ends), slew 15 pins, port skew 81.5 ps
   * - 1
     - after placement: table registers to the band's west end (x at most
       26 um, beside the pins and west of the first statistics SRAM), each
       slice's copies no further east than its west edge and inside the
       band; held there through a second placement
     - -156.1, -70,607, +0.6 ps
     - not run: the tree's latency rose from 212-666 to 443-872 ps (18
       levels); the table-output gate, drawn west by its enable, and 10
       table copies placed in the north strip deepened its subtree from 293
       to 624 ps
   * - 2
     - as 1, the west unit's clock gates held at their registers' centroid
     - stopped after the tree
     - not run: latency 349-787 ps, now from registers of other units in
       the north strip
   * - 3
     - as 2, every other register held in the band where the first
       placement put it; design repair with the enable free on the routed
       layout
     - -36.9, -975.0, +11.8 ps
     - not run: the tree was back at 225-670 ps, but the new buffers of
       the routed design repair had no parasitics and routed at up to
       287 ps a stage
   * - 4
     - as 3, with a design repair also after the timing repair on global
       routes
     - -66.3, -783.5, +12.1 ps
     - not run: that repair buffered the copies' paths to slice 3 (-364 ps
       on global routes)
   * - 5
     - as 3, the routed repair sizing up the drivers of nets over the slew
       limit (enable free) instead of buffering
     - -25.3, -874.0, +11.8 ps
     - setup -24.7 ps (108 ends), slew passes, port skew 34.4 ps passes,
       clock slew 68.5 ps on 5 pins (limit 60 at TT)
   * - 6
     - as 5, the west ports' nets routed on M6 and M7
     - -89.9, -10,396, +5.7 ps
     - not run: the incremental route overflowed by 25,663
   * - 7
     - as 5, table registers up to 100 um from the pins, to leave their
       input paths the delay that hold needs
     - -55.2, -3,010, +12.9 ps
     - not run
   * - 8
     - as 5, each slice's copies and the slot counters shifted west as a
       group, keeping their spread
     - -59.8, -8,396, +11.6 ps
     - not run
   * - 9
     - as 5, clock leaves whose registers see over 64 ps at SS sized up
     - -25.4, -852.9, +11.8 ps
     - setup -24.4 ps (105 ends), clock slew 62.7 ps on 5 pins
   * - 10
     - as 9, the port buffers of failing inputs sized up (the repairs keep
       them and may not size them)
     - -20.6, -428.8, +11.7 ps
     - setup -21.5 ps (96 ends), slew and port skew pass, clock slew
       62.7 ps on 5 pins
   * - 11
     - as 10, the port buffers also moved beside their pins
     - -56.2, -996.2, +9.9 ps
     - not run
   * - 12
     - as 10, with a second repair round on the first round's extraction
     - -20.4, -413.7, +11.7 ps
     - not run: no gain worth the time
   * - 13
     - as 10, the tree's sink slew held to 60 ps
     - -54.4, -3,735, +10.7 ps
     - not run
   * - 14, 15
     - as 10, the five late clock pins' registers moved to within 10 um
       of their leaf, after and before the timing repair
     - -63.5 and -115.9 ps, hold -20.2 and -21.8 ps
     - not run

Layout 10 is the flow of commit 06fa762. Of its 96 setup misses at
sign-off, 74 are activation copies of slices 2 and 3 (up to -21.5 ps), 13
the slot counters and ``oact_open`` behind ``west_oact_valid`` (-11.7 ps),
6 the table registers, 2 ``scan_in`` into slice 0 (-20.7 ps) and one the
register port's read data. Their paths are buffered wire and one
gate, with the skew between the late mean and the early capture as before,
and a second repair round gained 0.2 ps. The table registers beside the pins
gained their setup, but their short input paths then took hold buffers,
since the hold check counts from the early mean with no input delay.

The five late clock pins hang on one leaf whose cluster joins the copies of
slice 2, piled at the slice's west edge, with five registers 40 um away.
Sizing the leaf up took them from 68.5 to 62.7 ps (TT). A bound on the
tree's sink slew, or moving the registers, changed the tree or the routed
nets and cost 30 to 90 ps of setup.

The results of the router vary by 30 to 50 ps between layouts that differ
in a few hundred registers: global routes of the copies' nets to slice 3
detoured in layouts 1, 4, 7, 8 and 13 (up to -511 ps before the routed
repair), and not in 3, 5 and 10. Layout 10's figures repeat exactly at 4
threads.

Not run here: DRC, LVS, IR drop and the rest of the sign-off on these
layouts; Sign-off 4 runs them on the flow of layout 10.
