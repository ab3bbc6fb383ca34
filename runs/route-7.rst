Route 7: clock trees built for low insertion
=============================================

Release 1.3 clocked the top's registers at a mean of 651.5 ps at SS without
derates (Flat 1), three quarters of the period. The slice's own tree took
406 ps of it, on 9 levels of RVT buffers with 914 clock buffers for 10,058
sinks, and the tree reached a clock gate 226.5 ps before the last register
behind it. Every port and slice-edge path pays 5% of the insertion on each
clock path, about 66 ps at that depth. This series rebuilds both trees for
low insertion (Foyaite-EPI specification, "Clock trees") and records what
the top's closure does with them.

Slice tree
----------

The trials below ran the slice's clock stage alone on Sign-off 6's slice
placement (commit de3b354 flow, 4 threads). Latency is the tree builder's
estimate at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latency (ps)
     - clock buffers, levels
   * - 0
     - release 1.3: RVT BUFx4 to BUFx12
     - 445.1 to 457.3
     - 914, 9
   * - 1
     - LVT BUFx4 to BUFx24, BUFx24 root
     - 258.8 to 281.1
     - 460, 8
   * - 2
     - 1, and the builder may copy clock gates
     - 258.5 to 277.6
     - 265, 7
   * - 3, 4
     - 2 with leaves of 24 pins in 25 um, or 40 pins in 40 um
     - 279.3 to 295.9, 282.1 to 303.3
     - 500, 429
   * - 5, 6
     - 2 with a 30 ps or 45 ps slew aim
     - 269.0 to 289.6, 302.0 to 318.6
     - 456, 437
   * - 7
     - 2 with CKINVDC inverters in the list
     - 262.7 to 280.8
     - 384, 7
   * - 8
     - 2, gates copied per 30 um square of at least 8 registers
     - 255.9 to 271.2
     - 282, 7
   * - 9, 10
     - 8 with 45 um squares of 12, or 20 um squares of 6
     - 281.4 to 298.5, 293.7 to 310.4
     - 313, 420

Trial 8's tree reaches a gate 78.5 ps before the last register behind it.
Routed (commit e4bb913 flow) that slice gave setup +15.9 ps and hold
+8.4 ps in the router. The copies were then dropped, because the
equivalence checks found no partner for the 9,227 flops behind them and the
sign-off's netlist reader refused a copy that shared its name with its
clock net (Sign-off 7). The flow is now trial 1 (commit 67f47d6): 265.1 to
281.8 ps at the clock stage, 534 clock buffers, a gate reached 152.8 ps
before its last register, and routed setup +11.5 ps and hold +10.1 ps.

Top tree
--------

With the slice of trial 8 and the LVT list at the top, the builder reached
the slice pins in four stages at 191 to 204 ps (derated, at the clock
stage). An H of three BUFx24 placed by hand in the band (pin, band centre,
one between each pair of slices) reached them at 219 to 221 ps: the 160 um
arms gave the slice pins a slew of 101 ps, so the builder's tree stayed.

The top's layouts below ran at 8 threads (layouts 2 and 5 at 7 threads;
layout 2 at 8 threads gave the same figures to 0.1 ps). The router's figures
are setup, TNS and hold after the repair stage.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router (setup, TNS, hold)
     - slice clock pins (ps, derated)
   * - 0
     - LVT tree and gate copies, clock on M5 to M7; a second detailed route
       where the first leaves markers (65, 19 of them shorts, at the mouth
       of the channel between slices 0 and 1)
     - -31.0, -558.5, +3.1 ps
     - 211 to 218, slice 2 283
   * - 1
     - 0 with double width and spacing on the tree's nets that drive no
       register
     - -10.6, -18.6, +4.2 ps
     - 221 to 235, slice 2 287
   * - 2
     - 1 with the clock on M6 and M7
     - -74.5, -451.4, +10.3 ps
     - 199 to 217
   * - 3
     - 2 with the valid bits of slices 2 and 3 on the late leaves
     - -26.3, -267.9, +10.3 ps
     - 199 to 217
   * - 4
     - 3's repair stage on layout 1
     - -13.7, -142.7, +10.8 ps
     - as 1
   * - 5
     - 3 with the valid bit of slice 3 placed no further east than slice 2's
       west edge
     - -43.5, -740.8, +2.5 ps
     -
   * - 6
     - 3 without clock gate copies at either level (commit 67f47d6)
     - +6.0, 0, +10.5 ps
     - 200.2 ps mean, without derates
   * - 7
     - 6 with the repair stage aiming 20 ps over in place of 10 (commit
       bcdb27a)
     - +12.0, 0, +10.5 ps
     - 200.5 ps mean, without derates
   * - 8
     - 7 with far clock leaves copied whatever the distance of their input
       net (commit 2012c5d)
     - +9.9, 0, +10.4 ps
     -

In layouts 0 and 1 the branch to slice 2 went round SRAM 2 on M5: the net
from ``clkbuf_3_1__f_clk`` to the slice's leaf ran 213 um (3.9 kOhm,
31 fF) and left a slew of 190 ps at the leaf's input. On M6 and M7 the
four pins lie within 19 ps. Layout 8 is the flow of commit 2012c5d.

The sign-off's timing on layout 2 (``signoff run signoff/epi_top.toml
--only slack``) gave setup -83.3 ps at SS (45 endpoints, 0.68 ns in all)
and hold +5.7 ps, the worst path ``west_oact_valid`` to
``u_west.slice_oact_valid[3]``, as the router's.

Where the top missed
--------------------

Layouts 0 to 5 miss on the west inputs. On layout 3 the router gives::

    -27.5  u_west.slice_oact_valid[3]/D  <- west_oact_valid
    -27.0  u_west.slice_oact_data[...]/D <- west_oact_data[...]   (23 ends)
    -23.2  u_slice3/cfg_blocks[...]      <- u_layer.layer_blocks[...]
    -10.9  u_west.slots_used[...]/D      <- west_oact_valid

The activation copies of slice 3 have -27.0 ps on their inputs and
+17.9 ps on their outputs into slice 3, so the two cycles together miss
by about 9 ps wherever the copies stand, and a later clock or another place
only moves the miss between them. The copies of slice 2 have +0.4 and
+20.2 ps. Layout 5 tried the other lever, a place further west for the one
register with room on its output, and the new placement came out worse
everywhere else. Layout 6, a new draw without the gate copies, closes them
at +6.0 ps; the two cycles of slice 3's copies have little to spare in any
draw, so a faster path from the west pins to slice 3 (a second register
stage or a shorter route) would be the change that ends the dependence on
the draw. The sign-off read layout 6 at -4.0 ps (4 ends), 10.0 ps under the
router, so layout 7's repair stage aims 20 ps over: +12.0 ps in the router
and +5.8 ps (hold +6.4 ps) in the sign-off's slack (Sign-off 8). On layout
7 the clock report gives the top's registers 461.9 ps and 111.1 ps of skew
at SS, flat 448.6 ps and 126.6 ps, and flat timing +11.5 ps at SS (+16.8 ps
across the slice edges) and +10.5 ps at FF.

Clock insertion
---------------

``make clock-insertion`` without derates, against release 1.3 (Flat 1).
Layout 3 had the gate copies; layout 6 is the flow now.

.. list-table::
   :header-rows: 1

   * - level, corner
     - release 1.3 mean, skew (ps)
     - layout 3 mean, skew (ps)
     - layout 6 mean, skew (ps)
   * - slice alone, SS
     - 406.3, 22.4
     - 239.3, 16.6
     - 250.5, 16.7
   * - slice alone, FF
     - 223.8, 14.9
     - 155.1, 15.6
     - 157.3, 19.6
   * - top's registers, SS
     - 651.5, 81.1
     - 444.7, 92.8
     - 461.3, 113.3
   * - top's registers, FF
     - 348.0, 70.0
     - 280.6, 78.2
     - 292.0, 98.0
   * - flat, SS
     - 632.9, 109.0
     - 434.6, 100.3
     - 448.3, 128.6
   * - flat, FF
     - 349.4, 74.7
     - 281.5, 78.2
     - 288.3, 105.6

On layout 6 the slices' clock pins are reached at 200.2 ps (SS) and
132.5 ps (FF). The top's registers miss the 450 ps aimed at by 11.3 ps and
the 110 ps skew bound by 3.3 ps, and the flat skew misses by 18.6 ps; the
latest registers are the ones clocked apart on purpose. These stay in
``signoff/pending``. Flat timing on layout 6 passes: setup +6.0 ps at SS
(+17.5 ps across the slice edges) and hold +10.5 ps at FF (+23.8 ps).

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.3 slice, top
     - layout 3 slice, top
     - layout 6 slice, top
   * - clock buffers
     - 914, 611
     - 282, 465
     - 534, 647
   * - hold buffers
     - 10,421, 14,883
     - 7,488, 9,626
     - 7,827, 12,063
   * - clock gates
     - 77, 17
     - 189, 112 (with copies)
     - 77, 17

Not run
-------

* Sign-off on layouts 0, 1 and 3 to 5; only layout 2's slack was run.
  Layouts 6 and 7 are Sign-off 8's.
* DRC of the double-width trunk on M7 beside the reserved tracks: the
  router reports no marker, but keeps the rule only where it fits and
  writes the rest at the default width (``TAPER``); the full sign-off of
  this layout is the check (Sign-off 7).
* The late group's hold in shift mode beyond the sign-off's own run.
