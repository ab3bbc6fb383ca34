Hold 1: where release 1.6's hold buffers stand
==============================================

Release 1.6 carries 7,827 hold buffers in the slice (13.1% of its 59,914
routed cells) and 17,892 at the top (24.0% of 74,419). We traced them on
release 1.6's own build (the clean-clone build of Sign-off 12, commit
7bfab50) before changing anything. ``scripts/hold_trace.tcl`` walks every
chain of hold buffers from its first buffer to the pin that it protects,
times the worst hold path through that pin at FF in function mode on the
level's routed extraction, and classes the chain by the path's start and
end. "Without chain" is the path's slack less the delay of its own hold
buffers on that path. It keeps the wire that the chain stands on, so it
reads a little low for long chains.

Slice
-----

Median slacks at FF (ps), function mode, the slice's constraints (8 ps of
hold uncertainty) and a repair margin of 20 ps on every path:

.. list-table::
   :header-rows: 1

   * - start -> end
     - buffers
     - chains
     - median slack
     - without chain
   * - register -> scan input (shift paths)
     - 4,121
     - 3,680
     - 29.2
     - 12.2
   * - register -> SRAM input
     - 1,537
     - 673
     - 31.5
     - -15.9
   * - input ports -> register (13 port groups)
     - 1,889
     - 608
     - 24 to 40
     - -44 to +19
   * - register -> register
     - 243
     - 217
     - 30.1
     - 17.3
   * - scan_in ports -> first flop
     - 37
     - 8
     - 29.8
     - -31.1

The input-port rows are, by group: cfg_olist_index 480, north_psum_data
437, oact_data 330, tbl_data 221, rcp_data 180, wb_exp 160 and 81 on the
seven small groups.

Top
---

The same trace at the top, on the slice's FF view, with the top's
constraints and a repair margin of 10 ps:

.. list-table::
   :header-rows: 1

   * - start -> end
     - buffers
     - chains
     - median slack
     - without chain
   * - register -> scan input (shift paths)
     - 8,144
     - 3,243
     - 38.4
     - 9.9
   * - register -> SRAM input
     - 3,612
     - 1,080
     - 46.8
     - -3.4
   * - register -> register
     - 2,758
     - 821
     - 82.6
     - 27.3
   * - slice output -> register (tmax, olo, res and others)
     - 1,569
     - 344
     - 77 to 118
     - 16 to 36
   * - west input ports -> register (oact, tbl data and address)
     - 927
     - 373
     - 24 to 60
     - -29 to +40
   * - north_psum_data port -> slice input
     - 568
     - 467
     - 30.4
     - 16.5
   * - register -> output ports (south_result_data, west_sexp_data)
     - 296
     - 130
     - 76 to 80
     - 12 to 48
   * - other (reg_addr, north_psum_valid, scan_in)
     - 18
     - 14
     - 27 to 41
     - 9 to 27

Two findings decide the rest. First, half of each level's buffers stand on
shift paths, which the chains' placement order runs from flop to flop
across leaves and gated branches 60 to 120 ps apart. Second, most of the
top's chains are far longer than their paths need: the median path with
its chain has 38 to 118 ps of hold slack where the repair aimed at 10 ps,
and without its chain it already has 10 to 36 ps on the register,
slice-output and shift classes. The layout log shows where they came
from. The global-route stage read the worst hold path at -126.9 ps
(``g_stats[3].u_stats.part_data[6]``, a shift path) and added 9,921
buffers on its estimates; the routed layout puts that path at -1.7 ps
without its 14 buffers (212 ps).

Terms of the worst paths
------------------------

Each row is the hold path through the longest chain of its class, at FF
(ps). The capture side includes the hold uncertainty, the library's hold
(or the slice view's hold arc at a slice pin) and the reconvergence
credit.

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - chain
     - capture clock
     - uncertainty
     - reconvergence
     - hold
     - slack
     - without chain
   * - top, u_slice2 olo_data -> u_south.lane_data[133] (slice view's
       clock-to-output 203.6 ps, derated again by the top)
     - 118.7
     - 143.6
     - 322.5
     - 8.0
     - -10.8
     - 0.8
     - 145.2
     - 1.6
   * - top, shift path into g_stats[3].u_stats.wb_exp[1]
     - 210.9
     - 230.5
     - 319.4
     - 8.0
     - -7.4
     - -2.4
     - 215.6
     - -14.9
   * - top, north_psum_data[120] -> u_slice1 (view's hold arc)
     - 201.0
     - 23.5
     - 139.8
     - 8.0
     - 0.0
     - 115.4
     - 36.1
     - 12.6
   * - top, g_stats[1] port_wdata[157] -> SRAM wd_in[157]
     - 197.6
     - 81.4
     - 291.6
     - 8.0
     - -20.0
     - 50.0
     - 71.3
     - -10.1
   * - slice, cfg_olist_index[44] -> u_control.olist_index_q[44]
     - 94.7
     - 66.3
     - 179.3
     - 8.0
     - 0.0
     - 4.9
     - 29.9
     - -36.4
   * - slice, gather_q -> staging SRAM wd_in[78]
     - 126.6
     - 64.4
     - 171.6
     - 8.0
     - -9.6
     - 50.0
     - 37.6
     - -26.8

What takes each class's requirement:

* SRAM inputs: the models' 50 ps of hold at every pin, against a launch
  that the tree clocked 45 to 95 ps before the SRAM. The SRAMs sat on weak
  leaf buffers (BUFx4) after their own registers. Their inputs had 60 ps or
  more of setup to spare at SS and their outputs 129 ps or more.
* Slice input ports: the ports' minimum delay of 0 counts from the mean
  arrival (94.7 ps at FF here), and the capturing registers stand behind
  the configuration gate at 179.3 ps. Clock skew is nearly all of it, and
  the 20 ps margin comes on top.
* Shift paths: clock skew between the launching and the capturing leaf.
* Slice outputs at the top: the view's clock-to-output carries the slice's
  derates, and the top derates it again by 5% (10 ps of 203.6 ps at FF).
  The flat timing of the same path reads 145.4 ps, against 145.2 ps at the
  top, because the flat run also sees the 143.6 ps chain.
* Margins: 20 ps on every slice path (8.6 ps of it was found at the
  outlier-weight SRAMs' data pins only) and 10 ps at the top.

Flat timing of the same paths, on both routed netlists with every cell
derated once, reads the same slacks within 1 ps (top: 145.4, 215.6, 35.5
and 71.3 ps; slice SRAM path 37.6 ps), so the view adds no hold
pessimism beyond the second derate of its output arcs.

Not run
-------

* The trace times one worst path per chain, through the chain's first
  end. A chain that fans out to more pins is classed by that end alone.
* The shift-mode constraints were not traced; the shift paths above are
  timed in function mode, where the scan input's check is also active.
