Route 8: where the top's clock insertion goes
==============================================

Route 7's layout 8 clocks the top's registers at a mean of 461.6 ps at SS
without derates against the 450 ps that the specification aims at, with a
skew of 115.6 ps against 110 ps (``make clock-insertion`` on the build of
commit 2f38294, which is layout 8). This record takes the arrival apart by
branch of the tree and records two attempts to lower it. Neither was kept.

Arrival by branch
-----------------

The registers were grouped by the clock gate above them, tracing each
register's clock net up through the tree's buffers in the routed database.
The arrivals are those of the clock-insertion run (SS, no derates); the
grouping was a query on that run and is not a make target.

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - no gate
     - 4,927
     - 446.2
     - 458.0
     - 512.7
   * - configuration registers (``u_regs``)
     - 63
     - 484.6
     - 519.6
     - 561.8
   * - layer copy (``u_layer``)
     - 53
     - 485.2
     - 494.1
     - 510.3
   * - statistics unit 1, three gates
     - 1,340
     - 471.5
     - 476.4
     - 480.5
   * - outlier list (``u_olist``)
     - 520
     - 470.4
     - 473.6
     - 475.6
   * - table output (``u_west``)
     - 627
     - 456.6
     - 465.2
     - 478.0
   * - statistics units 0, 2 and 3, nine gates
     - 4,020
     - 449.8
     - 457.8
     - 530.4
   * - register answer (``u_regs``)
     - 32
     - 452.6
     - 453.2
     - 453.5

Even the registers that no gate holds average 458.0 ps. The tree balances
the top's registers to the slice pins' arrival plus the slice's insertion
as its timing view states it. The pins are reached at 196.3 to 206.2 ps
after five buffer stages (32.4, 83.6, 127.3 to 131.8, 171.8 to 172.9 ps
at the stage outputs), and the view's latest clock-tree path is 256 to
276 ps at the usual input slews, since the view is written with the 5%
late derate. The slice's registers themselves stand at a mean of 444.7 ps
in the flat session, so the top's registers stand about 17 ps after the
slice's, and the mean cannot fall to 450 ps while the tree balances to the
derated view. The gated branches add a further 3 to 4 ps to the mean.

The 25 latest registers hang on two leaves of the configuration gate's
branch. The branch's first buffer stands beside the gate at (319.8, 78.0)
and drives two leaves 54 and 66 um away. Its net was routed on M3 to M6,
162 um long, with 5.1 kOhm and 29.0 fF, and its leaves' registers arrive
100 ps after the mean. Three more clock nets of the top have an RC product
over 100 ps (two at the roots of statistics branches and one leaf net),
against a tree that the builder timed with M6 and M7 wires.

A copy beside the late leaves (layout 9)
-----------------------------------------

The top's repair stage was given one more step: a leaf whose latest
register stood over 50 ps after the mean, with its driver more than 30 um
away, got a copy of that driver placed beside it on the driver's own input
net. It found the two leaves of the configuration branch (+69.6 and
+70.2 ps) and one of the layer copy's (+50.1 ps) and made two copies.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 8
     - layout 9
   * - gate output, configuration branch (ps, SS with derates)
     - 431.4
     - 468.3
   * - latest register (ps, SS, no derates)
     - 561.8 (``u_regs.tokens[3]``)
     - 607.0 (``u_layer.layer_groups[12]``)
   * - flat skew (ps)
     - 131.0
     - 176.1
   * - top registers' mean (ps)
     - 461.6
     - 461.8
   * - router setup after the repair stage (ps)
     - +9.9
     - +4.7

The long wire moved ahead of the copies, where the gate's small output
stage (ICGx2) drove it, and the copies were reached 80 to 120 ps after the
gate. The step was taken out again, and layout 8 stands. The sign-off was
not run on layout 9.

Views without the slice's derates (layout 10)
---------------------------------------------

The timer applies the top's 5% derate to the arcs of the slice's view as
well, so an arc written with the slice's own derates is read 10% late at
the top (``u_slice0/cmax_data[0]``: 470.0 ps in the view, 493.5 ps at the
top). The views were written once more from the slice's constraints
without the four overall derate lines (the SRAMs' own derates kept), and
the whole top was laid out again on them (commit f7b4eb8 flow with that
change, 8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - layout 8
     - layout 10
   * - tree builder's latency at the top (ps)
     - 185.2 to 455.9
     - 172.9 to 439.0
   * - slack before the tree's repair (share of the period)
     - -3.55%
     - -0.26%
   * - slice pins, routed (ps, SS, no derates)
     - 200.3
     - 206.8
   * - top registers' mean, routed (ps)
     - 461.6
     - 468.9
   * - top skew, flat skew (ps)
     - 115.6, 131.0
     - 96.9, 109.7
   * - slice registers' mean, flat (ps)
     - 444.7
     - 453.8
   * - router setup after the repair stage (ps)
     - +9.9
     - -24.6 (``u_west.groups_left[11]``), TNS -165.1 ps

The tree builder aimed 17 ps lower, but the placement moved with the
lighter views, and the routed tree came out 7 ps later than layout 8's,
with the group counter of the west stream 24.6 ps short. The builder's
estimate of the routed tree was about 30 ps early in both layouts. The
change was not kept, and the sign-off was not run on layout 10.

Next
----

* The routed tree stands about 30 ps after the builder's estimate, so a
  lower target alone does not reach 450 ps. The trunk to the slice pins
  (five stages, 200 ps) and the top's gated branches need fewer and
  stronger stages over the band, with their long nets held on M6 and M7.
* The double derate of the slice's arcs at the top is pessimism that the
  flat check does not carry; removing it needs a layout whose west inputs
  close on their own.
