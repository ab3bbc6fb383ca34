Handoff 1: the clock crossings in the top's timing views
========================================================

The top's constraints hold four lines between ``clk`` and ``reg_clk`` (a
bound of 870 ps with the clock latency ignored in each direction, and no
hold check in either) and two for the reset pins (the same bound from
``rst_n`` and ``reg_rst_n``, and no hold check from them). The release 1.3
views were built with all six in the SDC, and the router's log of each view
says that exceptions given with ``-to`` were left out of the model. We read
the views back to see what they hold for paths that involve both clocks.

What the views hold
-------------------

We loaded each corner's view in the timer and listed its arcs. The three
corners hold the same arcs (2,570 each).

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[15:0]``, ``scan_in[8]``
     - setup and hold against ``reg_clk`` only
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``scan_out[8]``
     - clock to output from ``reg_clk`` only
   * - ``reg_wdata[31:16]``
     - none: no register takes these bits, so synthesis left them unloaded
   * - core-side inputs and outputs, ``scan_in[7:0]``, ``scan_out[7:0]``
     - setup and hold against ``clk``, clock to output from ``clk``
   * - ``rst_n``
     - setup against ``clk`` and against ``reg_clk``, no hold
   * - ``reg_rst_n``
     - setup against ``reg_clk`` and against ``clk``, no hold
   * - ``scan_en``
     - none (held low by the functional SDC)
   * - ``clk``, ``reg_clk``
     - clock tree paths, minimum period and pulse width

There is no combinational arc, no register-port pin is timed against
``clk`` and no core-side pin against ``reg_clk``. The reset pins are the only
pins checked against both clocks, because each enters a two-flop
synchronizer in both domains (``u_reset``). Each view holds 835 setup arcs
and 831 hold arcs, and the four setup arcs without a hold arc are those of
the reset pins, so the views carry the reset pins' ``set_false_path -hold``.

The setup values of the reset arcs are ordinary setup checks taken from the
clock pins, with the block's clock insertion delay folded in. At SS, with the
least slews, ``rst_n`` has -508.9 ps against ``clk`` and -152.3 ps against
``reg_clk``, and ``reg_rst_n`` has +20.2 ps against ``reg_clk`` and -337.3 ps
against ``clk``. The 870 ps bound is not in them.

The four clock-to-clock lines
-----------------------------

We wrote the SS view once more in a router session on the routed top, as
``flow/lib/views.tcl`` does at 4 threads, once with the hand-off SDC and once
with the four lines between the clocks taken out. Apart from the header line
both files equal the released ``epi_top_SS.lib`` byte for byte. The lines
touch only paths between two registers of the block (the read data, the
acknowledge and request levels, the held request and the other domain's
reset synchronizers), and a model holds none of those. In the same session
the timer gave for these paths:

.. list-table::
   :header-rows: 1

   * - paths
     - with the four lines
     - without them
   * - ``clk`` to ``reg_clk``, setup (``core_rdata`` to ``reg_rdata``)
     - +664.5 ps against the 870 ps bound
     - -654.3 ps
   * - ``reg_clk`` to ``clk``, setup
     - +546.4 ps against the 870 ps bound
     - -18.0 ps
   * - ``reg_clk`` to ``clk``, hold
     - not checked
     - -346.6 ps

These paths belong to the block's own sign-off, which holds them to the
bound, and nothing of them reaches the chip.

The reset pins at the chip
--------------------------

A Liberty check is a value against a clock pin of the cell, so the views
cannot hold a delay bound that stands apart from the clocks. We loaded the SS
view in the timer with the read-back wrapper, clocks of 870 and 5,000 ps on
``clk`` and ``reg_clk`` and both reset inputs arriving 100 ps after an edge
of one clock, as a chip reset register would send them. Without further
lines the timer times the reset pins against the other clock by the two
waveforms:

.. list-table::
   :header-rows: 1

   * - reset sent on
     - ``rst_n``
     - ``reg_rst_n``
   * - ``clk``, check against ``reg_clk``
     - -161.6 ps
     - -334.1 ps
   * - ``reg_clk``, check against ``clk``
     - -137.0 ps
     - -308.7 ps
   * - either, with ``epi_top.integration.sdc``
     - +922.3 ps (path delay)
     - +749.8 ps (path delay)

``constraints/epi_top.integration.sdc`` holds the two ``set_max_delay`` lines
of the reset pins, written against the pins of ``$epi_top_instance``. With it
the timer replaces every clock check at the two pins by a path delay, and no
hold check appears.

Hand-off run
------------

``make handoff LAYOUT_THREADS=4`` at commit 35791fd, on the routed layouts of
Sign-off 6, rebuilt the GDS, LVS netlists, abstracts and the top's views and
read them all back in 4 minutes (the GDS re-streamed from the routed DEF). No layout stage ran (every stage's stamp was
unchanged), and the three top views equal the release 1.3 views but for
their header line. ``check.txt`` of the top passes with the new rows::

    ok   integration constraints      2 statements naming 2 pins of the view (reg_rst_n rst_n)
    ok   integration crossings        timer_SS.txt: 2 pins checked against several of clk reg_clk, all named
    ok   timer: integration           timer_SS.txt: a path delay ends at reg_rst_n with 849.8 ps left, rst_n with 1022.3 ps left
    ok   timer: integration           timer_TT.txt: a path delay ends at reg_rst_n with 865.5 ps left, rst_n with 982.3 ps left
    ok   timer: integration           timer_FF.txt: a path delay ends at reg_rst_n with 870.5 ps left, rst_n with 955.5 ps left
    0 failed

The figures are the room left between a reset source at zero and the bound,
with ideal clocks. They exceed the block's own slack at SS (806.4 ps from
``rst_n`` and 635.4 ps from ``reg_rst_n`` to the ``reg_clk`` synchronizers)
by the block's insertion delay of ``reg_clk`` there, about 215 ps, because
the views count from the clock pins. With the same build the check fails on a copy of the file
that names ``reg_reset_n``: the name is not a pin of the view, and
``reg_rst_n`` is left uncovered at all three corners (4 failed).

Not checked
-----------

* The lines in a chip's own timing with propagated clocks; the read-back
  uses ideal clocks.
* The shift mode, for which no views are written; its SDC holds the same
  bound.
* ``make ci`` and the sign-off were not run. The Python tests pass (133,
  among them the six new cases of ``tests/test_check_handoff.py``).
