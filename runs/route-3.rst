Route 3: the top's west input paths against port skew
=====================================================

After Sign-off 2 the top misses setup only on the first registers of the
west inputs, and the same registers decide the port skew. We read the
worst paths of the routed top of commit f41fb70 on the sign-off's own
parasitics (``report_failing_paths`` of the router, SS)::

    register               slack  skew   setup launch logic buffer wire
    u_west.stat_places     -53.1  -90.4  16.9  475.0  44.4  163.2   86.6
    u_west.table_open      -27.3  -80.3  22.4  475.0 114.4  116.0   45.9
    u_west.column_slices   -20.6  -66.2  34.1  475.0 117.1  132.7   31.6
    u_west.slice_oact_data -19.8  -93.7  21.9  475.0  34.5  155.9   82.4
    u_west.oact_open        -5.0  -78.3  27.1  475.0  89.1  123.1   41.2

Every failing path loses 66 to 94 ps to skew. The inputs count from the
mean clock arrival of the registers, taken late (655 ps at SS with the
5% derate), while each first register captures on its own arrival taken
early, so a balanced register already loses about 60 ps, and one clocked
early by the tree loses the rest. The logic, buffers and wire of these
paths take 250 to 290 ps of the 395 ps that the 475 ps budget leaves, and
the activation copies must stand beside their slices, up to 480 um east
of the pins, since the slice's own budget of 300 ps counts from a top
register beside it.

Two further causes came out of the same reading:

* 21 activation copies of slices 1 to 3 had been placed up the channels
  and in the north strip, 230 um above their inputs and on a clock branch
  80 ps late; they are the 8 registers of the port skew miss.
* Eleven of the 15 slew misses lie on the scan enable's tree, which the sign-off
  times with the enable free: our repair stage timed it under the case
  analysis of the functional mode and saw no miss there. Read with the
  enable free, the router gives the sign-off's figures to the picosecond.
  The other four are data nets whose routed wires came out longer than
  estimated, and the repair stage repaired no slew.

Attempts
--------

Each layout is built from the routed slice of Sign-off 2 with 4 threads;
the router's figure is its own setup slack at SS after the repair stage,
and three layouts were also run through ``signoff run --only
slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router setup
     - sign-off
   * - Sign-off 2 (f41fb70)
     - as recorded in Route 2
     - -36.1 ps
     - setup -53.7 ps (51 ends), slew 15 pins (367 ps), port skew 8
       registers (81.5 ps)
   * - 1
     - every first register of a west input moved after global placement
       into the band and no further east than 200 um or its slice's west
       edge (254 registers)
     - -137.3 ps
     - not run; the global route's repair was taken back (it cost hold)
       and the routed top missed on the activation copies of slice 3
   * - 2
     - only the 61 registers above the band moved down into it; the scan
       enable's tree repaired for slew in the repair stage by buffering
     - -68.4 ps
     - not run; the new slew buffers' nets had no routed parasitics, and
       the routed slews rose to 517 ps
   * - 2a
     - on layout 2's route: slow drivers sized up (no new nets), and the
       late first registers given one or two BUFx2 on their clock
     - -33.4 ps
     - setup -24.5 ps; port skew 141 registers (78.8 ps) and clock slew
       (94 ps against 60 at TT) fail, slew 11 pins
   * - 3
     - the router's own repair settings (more area for period, closing
       the ends within reach) and its routed repair command
     - -44.4 ps
     - not run
   * - 5
     - on layout 2's route: two repair rounds, each timed on the last
       round's extraction; BUFx4 on the clocks of late first registers,
       up to 35 ps above the mean of all registers
     - -9.2 ps
     - setup -23.5 ps (126 ends), slew 4 pins (350 ps), port skew 148
       registers (71.1 ps)
   * - 6
     - as 5 with a third round, 35 ps kept in hand and a wider choice of
       registers
     - -50.3 ps
     - not run; hold buffers on the delayed registers' inputs cost setup
   * - 7
     - as 5 with a third round that only sizes drivers for slew
     - -8.7 ps
     - setup -23.5 ps (126 ends), slew 4 pins (350 ps), port skew 148
       registers (70.3 ps)
   * - 8
     - as 5 with a third round of sizing, the clock delays held to the mean
       arrival of the port registers
     - -60.2 ps
     - not run

Delaying the first registers' clocks moves the miss from setup to port
skew: the 43.5 ps that the port skew limit allows is less than the 60 ps
that the derates alone cost a balanced register, and the registers that
miss setup are exactly those that the limit holds to the mean. Held to
the mean (layout 8), few registers can be moved at all. The repair
stage's own results also vary by 50 ps between layouts that differ only
in a few hundred cells, so no layout of this series is better than
Sign-off 2's in every class, and the release is built on Sign-off 2's
flow.

What would close it is structural and was not run: a register stage on
the west inputs ahead of the copies (which the interface's latency at
N = 2L does not allow), a port budget that counts from the early mean,
or a clock tree that brings the top's own registers closer to the
slices' insertion so that the mean arrival, and with it the derates'
share, is lower.
