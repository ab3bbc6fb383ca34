Foyaite-EPI interface
=====================

This note gives everything that can be seen at the ports and registers of
``epi_top``, and the interface between ``epi_top`` and its four ``epi_slice``
instances. The arithmetic behind the data is in the specification
(``doc/spec.rst``). ``LANES`` is the sizing parameter in ``epi_pkg`` (default
4), and L = 4 x LANES is the number of lanes in the block (16).

All core-side ports are sampled and driven on the rising edge of ``clk``.
The register port is on ``reg_clk``. A transfer on a valid/ready pair happens
in a cycle in which both are high. A partner keeps an offered word or beat,
with its valid, until it is taken.

Lane counts
-----------

The block is signed off at LANES = 4, and it may be built with 2 to 4 lanes
a slice. Throughput follows the lane count: L partial sums in and L results
out a cycle. The north and south result ports scale with LANES, while the
west ports, ``south_scale`` and ``south_outlier_data`` keep their widths and
formats at every count.

.. list-table::
   :header-rows: 1

   * - LANES
     - L
     - ``north_psum_data``
     - ``south_result_data``
     - layer width N
     - channels in an exponent beat
     - column blocks in an exponent beat
   * - 2
     - 8
     - 256
     - 64
     - 16 to 2048, steps of 16
     - 16
     - 2 (blocks 2k and 2k + 1)
   * - 3
     - 12
     - 384
     - 96
     - 24 to 3072, steps of 24
     - 16
     - parts of two (four blocks in three beats)
   * - 4
     - 16
     - 512
     - 128
     - 32 to 4096, steps of 32
     - 16
     - 1 (block k)

Channel c of a layer (column c of the partial sums) lies in column block
m = c div L, on lane j = c mod L of the block. Lane j of the block is lane
j mod LANES of slice j div LANES, so channel c belongs to slice
(c mod L) div LANES, lane c mod LANES. Every port, table and statistics
entry that names a channel, a column or a lane uses this rule.

A north beat, a result beat and a column-word table word each hold exactly
one column block or one slice's part of it, so they never straddle a block.
The words and beats that carry a fixed number of channels can straddle
slices and blocks:

* a weight-maxima table word (8 channels, 8w to 8w + 7) reaches slices 0
  and 1 for even w and slices 2 and 3 for odd w at LANES = 4, all four
  slices at LANES = 2, and at LANES = 3 slices 0 to 2 for w mod 3 = 0, all
  four for w mod 3 = 1 and slices 1 to 3 for w mod 3 = 2 (West,
  weight-maxima pace);
* an exponent beat (16 channels) covers one block at LANES = 4, two at
  LANES = 2, and at LANES = 3 the parts of two blocks given in Exponent
  stream below;
* an activation beat carries token data only, and every slice takes the
  whole beat at every lane count.

Top ports
---------

North (matrix array)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``north_psum_valid``
     - in
     - 1
     - a beat is on ``north_psum_data``; allowed only with a credit in hand
   * - ``north_psum_data``
     - in
     - 128 x LANES
     - one INT32 partial sum per lane; lane j in bits [32j+31:32j]
   * - ``north_credit``
     - out
     - 1
     - one credit in each cycle in which it is high

One beat carries one token and L consecutive columns. Lane j of the block
(slice j / LANES, lane j % LANES inside it) takes the partial sum of column
L x b + j of column block b. Within a group of four tokens the array sends
block 0 for tokens 0, 1, 2, 3, then block 1 for the four tokens, and so on to
block N/L - 1. A group has N/4 beats for L = 16 (in general 4 x N/L), and a
layer has TOKENS/4 groups. The block never stalls a beat: every beat with
``north_psum_valid`` high is taken.

Credits. The array's credit count must be zero after reset; it adds one for
each cycle in which ``north_credit`` is high and spends one per beat. The
block grants credits only while a layer runs. It keeps the number of credits
granted in the layer at most

* the beats accepted in the layer plus 15,
* the beats of the groups whose activations and input scales have reached the
  slices, and
* the beats in the layer (TOKENS/4 groups of 4 x N/L beats).

So the array never holds more than 15 credits, never sends a beat whose group
has no activations yet, and holds no credit at the end of a layer. The three
bounds apply to every credit, the first 15 of a layer included, so the first
credits of a layer come one a cycle once the first group's activations and
input scales are in the slices. Full rate at the smallest N (two column
blocks) assumes that the loader sends a group's five activation beats in
consecutive cycles and that the array sends a beat in the cycle after it
sees a credit; slower partners lower the rate there and only there. From
N = 4L on, the rate stays at L a cycle with an array that sends within four
cycles of seeing a credit and a loader that leaves up to one idle cycle
between beats. A beat sent without a credit is taken, but sets
``ERROR.beat_without_credit``, and its result is undefined.

West (weight loader and activation buffer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``west_tbl_valid``
     - in
     - 1
     - a table word is offered
   * - ``west_tbl_ready``
     - out
     - 1
     - high only while tables are open (state TABLES, see below) and no
       weight-maxima word waits for a stream or for its statistics SRAMs
   * - ``west_tbl_addr``
     - in
     - 16
     - table address, map below
   * - ``west_tbl_data``
     - in
     - 128
     - table word
   * - ``west_oact_valid``
     - in
     - 1
     - an activation beat is offered
   * - ``west_oact_ready``
     - out
     - 1
     - high while a layer runs and the slices have room for the beat
   * - ``west_oact_data``
     - in
     - 128
     - activation beat
   * - ``west_sexp_valid``
     - out
     - 1
     - a beat of smoothing exponents is offered
   * - ``west_sexp_ready``
     - in
     - 1
     - the loader takes the beat
   * - ``west_sexp_data``
     - out
     - 128
     - 16 signed 8-bit exponents

Table address map. Words at addresses outside these ranges are taken and
dropped.

.. list-table::
   :header-rows: 1

   * - addresses
     - table
     - address bits
     - data
   * - 0x0000 to 0x03FF
     - column words
     - [9:8] slice s, [7:0] block m
     - bits [32i+31:32i] are the column word of lane i of slice s for block m
       (column L x m + LANES x s + i), for i below LANES; bits 32 x LANES
       and above are ignored
   * - 0x1000 to 0x1FFF
     - outlier weights
     - [11:8] lane j of the block, [7:0] block m
     - bits [16p+15:16p] are the BF16 outlier weight of position p for column
       L x m + j; a word with j at or above L is dropped
   * - 0x2000 to 0x23FF
     - weight maxima
     - [9] bank, [8:0] word w
     - bits [16q+15:16q] are the BF16 weight maximum of channel 8w + q, as
       it is before the loader folds the smoothing exponents into the
       weights; the activation maxima of those eight channels are set to
       zero; a channel at or above 256 x L has no entry and its field is
       dropped
   * - 0x3000 to 0x307F
     - outlier lists
     - [6:0] list index
     - bits [16p+15:16p] are position p: bit 15 set marks an empty
       position, bits [11:0] are the channel, bits [14:12] are ignored

The 256-word column memories limit N to 256 x L, which is below 4096 with
fewer than four lanes a slice (Lane counts).

A column word holds the BF16 dequantization factor in bits [15:0], the signed
smoothing exponent in bits [23:16] and the exclude flag in bit 24. Bits
[31:25] are kept and have no function.

Activation stream. Each group of a layer needs five beats, in this order:
the outlier activations of tokens 0, 1, 2 and 3 (eight BF16 values, position
p in bits [16p+15:16p]), then the input scales (token t's BF16 scale in bits
[16t+15:16t], bits [127:64] ignored). Beats are taken only while a layer runs.
The slices hold two groups, so ``west_oact_ready`` is low while two groups
are stored whose last partial sum has not been taken. A layer takes exactly
TOKENS/4 groups of five beats, and ``west_oact_ready`` stays low after the
last one until the next start.

Exponent stream. After END (see the layer sequence) the block offers
ceil(N/16) beats. Beat k holds the exponent of channel 16k + i in bits
[8i+7:8i], and zero in the positions whose channel is N or above. Such
positions occur only at LANES = 3, in bits [127:64] of the last beat of a
layer whose N is an odd multiple of 24. The stream waits on
``west_sexp_ready`` for as long as the loader needs, and goes on during the
next table load and the next layer.

At LANES = 3, four column blocks give three beats, for every q from 0:

.. list-table::
   :header-rows: 1

   * - beat
     - channels
     - low bits
     - high bits
     - slice split with the next beat
   * - 3q
     - 48q to 48q + 15
     - block 4q, lanes 0 to 11, in bits [95:0]
     - block 4q + 1, lanes 0 to 3, in bits [127:96]
     - slice 1 of block 4q + 1: lane 0 here, lanes 1 and 2 in beat 3q + 1
   * - 3q + 1
     - 48q + 16 to 48q + 31
     - block 4q + 1, lanes 4 to 11, in bits [63:0]
     - block 4q + 2, lanes 0 to 7, in bits [127:64]
     - slice 2 of block 4q + 2: lanes 0 and 1 here, lane 2 in beat 3q + 2
   * - 3q + 2
     - 48q + 32 to 48q + 47
     - block 4q + 2, lanes 8 to 11, in bits [31:0]
     - block 4q + 3, lanes 0 to 11, in bits [127:32]
     - none

At LANES = 2 beat k holds blocks 2k (bits [63:0]) and 2k + 1 (bits
[127:64]), and at LANES = 4 block k, so no slice is split between beats.

Weight maxima against the stream. A bank whose exponents are being streamed,
or wait to be streamed, takes no weight maxima. A table word at 0x2000 to
0x23FF for such a bank is taken, then held in the block with
``west_tbl_ready`` low until the loader has taken the last beat of that
bank's stream, and is written once that has happened and the tables are
open. Table words for the other bank and for the other tables pass as
before. The loader must keep taking exponent beats while its table load
waits, because the held word and the stream otherwise wait for each other.

Weight-maxima pace. Each weight-maxima word is merged into half rows of the
statistics SRAMs of the slices that hold its channels (Lane counts), one
half row in each, and an SRAM takes at most one word every other cycle. A
word whose SRAMs took a word in the cycle before waits one cycle in the
block, and ``west_tbl_ready`` is low for the two cycles after such a word is
taken. At LANES = 4 words w and w + 1 use different SRAMs, so words in
ascending or descending address order are taken at one a cycle, while words
w, w + 2, w + 4 and so on are taken at two in four cycles. At LANES = 2 and
3 any two words share an SRAM, so words in every order are taken at two in
four cycles. Words of the other tables are not paced.

South (activation buffer)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``south_result_valid``
     - out
     - 1
     - a result beat is on ``south_result_data``
   * - ``south_result_data``
     - out
     - 32 x LANES
     - one INT8 result per lane; lane j in bits [8j+7:8j]
   * - ``south_scale``
     - out
     - 16
     - the BF16 scale of the beat's token, valid with ``south_result_valid``
   * - ``south_outlier_valid``
     - out
     - 1
     - an outlier beat is on ``south_outlier_data``
   * - ``south_outlier_data``
     - out
     - 128
     - the BF16 values of the listed outlier channels of one token, position
       p in bits [16p+15:16p], zero for empty positions

Result beats repeat the north order exactly: one beat per accepted partial
sum beat, token and columns as in that beat. A listed outlier channel gives
an INT8 result of zero. After the last result beat of a group, and before the
first outlier beat of the next group, the block sends four outlier beats for
tokens 0 to 3 of the group, if the list has at least one channel. The two
south outputs are independent, so these beats may overlap the next group's
result beats. A listed channel at or beyond N gives zero in its position. The
activation buffer takes every beat, so there is no ready.

East (register port)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the register side, active low
   * - ``reg_req``
     - in
     - 1
     - a request; held with its fields until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - high for exactly one ``reg_clk`` cycle per request
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle of ``reg_ack`` (zero for a write)

The requester drops ``reg_req`` in the cycle after ``reg_ack`` or raises it
again for the next request. A new request is acknowledged only after the
previous transfer's handshake has finished in both domains, so back-to-back
requests take longer but are never lost.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 870 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous after its synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - chain inputs; 0 to 7 core chains, 8 the ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 9
     - chain outputs

Registers
---------

Registers are 32 bits at byte addresses. Only the listed addresses are
mapped, so an address that is not a multiple of 4 is unmapped. Unmapped
addresses and bits outside a register's fields read zero and ignore writes.
No read has a side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - RO
     - [31:0] 0x45504901
     - constant
   * - 0x04
     - ``COMMAND``
     - WO
     - [0] start, [1] end; reads zero
     - 0
   * - 0x08
     - ``STATUS``
     - RO
     - [0] tables open, [1] running (clear while an end is pending),
       [2] write-back busy, [3] exponent stream busy, [4] bank being
       streamed, [5] end pending
     - 0x1
   * - 0x0C
     - ``ERROR``
     - W1C
     - [0] overrun, [1] start refused, [2] beat without credit, [3] command
       refused
     - 0
   * - 0x10
     - ``COLUMNS``
     - RW
     - [12:0] layer width N
     - 0
   * - 0x14
     - ``TOKENS``
     - RW
     - [15:0] token count
     - 0
   * - 0x18
     - ``OUTLIERS``
     - RW
     - [3:0] input outlier count K, 0 to 8: the outlier terms of this
       layer's dot product only
     - 0
   * - 0x1C
     - ``LAYER``
     - RW
     - [6:0] index of the outlier list for this layer's outputs; the empty
       flags of its entries alone select the BF16 outputs
     - 0
   * - 0x20
     - ``BANK``
     - RW
     - [0] statistics bank that the layer tracks into
     - 0
   * - 0x24
     - ``ALPHA``
     - RW
     - [8:0] smoothing strength, in 1/256 (0 to 256)
     - 0
   * - 0x28
     - ``STAT_INDEX``
     - RW
     - [11:0] channel, [12] bank
     - 0
   * - 0x2C
     - ``STAT_DATA``
     - RO
     - [15:0] weight maximum and [31:16] activation maximum of that entry,
       undefined for a channel without an entry
     - none
   * - 0x30
     - ``BEATS``
     - RO
     - [23:0] beats accepted in the current layer, kept after the layer
       ends until the next start
     - 0
   * - 0x34
     - ``GROUPS``
     - RO
     - [15:0] groups drained in the current layer, kept after the layer
       ends until the next start
     - 0

Configuration registers (``COLUMNS`` to ``ALPHA``) can be written at any time.
The block copies them at start, so a write during a layer takes effect at the
next start. A start is refused, with ``ERROR.start_refused`` set and nothing
else changed, when N is not a multiple of 2L between 2L and 256 x L (4096 at
LANES = 4), TOKENS is
zero or not a multiple of 4, OUTLIERS is above 8, the block is not in state
TABLES, or ``BANK`` names the bank whose exponents are still being streamed.
An end outside state RUNNING, an end already pending included, sets
``ERROR.command_refused``. ``STATUS[4]`` reads zero while no stream runs. If
a layer ends while the previous layer's exponents are still streaming, its
write-back runs at once and its stream follows the running one; while both
wait, a start on either bank is refused. A layer is finished only by all
of its groups: END waits for every beat and activation beat of the layer,
and only ``rst_n`` abandons a layer. A write of 1
to both bits of ``COMMAND`` counts as a start only.

Layer sequence
--------------

.. list-table::
   :header-rows: 1

   * - state
     - entered by
     - what happens
   * - TABLES
     - reset, or the end of a write-back
     - ``west_tbl_ready`` is high; table words are written
   * - RUNNING
     - start
     - the outlier list is read and sent to the slices, activations and
       partial sums flow, results leave south
   * - END_PENDING
     - end, while groups of the layer are still being drained
     - as RUNNING; no new credits once the layer's beats are granted
   * - WRITEBACK
     - end with all groups drained
     - exponents are computed for channels 0 to N - 1 and written into the
       column words; the exponent stream starts

The exponent of channel c is computed from the entry of channel c in bank
``BANK`` of the finished layer, and is zero for a channel that the layer's
outlier list names. ``COLUMNS``, ``ALPHA``, ``BANK`` and the list are those
copied at the layer's start, and they hold for the write-back and the whole
stream. The write-back finishes before ``west_tbl_ready`` rises, so a table
load can never meet it in a column word.

Where requests meet
-------------------

Two requests that reach one register, table, memory or port in the same
cycle, or in an order that the partners do not control, have the outcomes
below. Where the order is free, both outcomes are allowed.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write against a start
     - cannot meet: the register port makes one access at a time, and the
       start copies the registers in the cycle of its access
   * - configuration write during a layer
     - takes effect at the next start
   * - configuration write or start while a stream runs
     - no effect on the stream or on a write-back
   * - start while a layer runs, while its end is pending or during its
       write-back
     - refused, ``ERROR.start_refused``; the layer goes on
   * - end while an end is pending or during the write-back
     - refused, ``ERROR.command_refused``; the layer goes on
   * - ``COMMAND`` write of 3 while a layer runs
     - a start only: refused with ``ERROR.start_refused``, and no end is taken
   * - start against a bank still being streamed, or while two streams
       wait
     - refused, ``ERROR.start_refused``; the streams go on
   * - start with the other bank while streaming
     - accepted; the stream and the new layer's tracking share the statistics
       SRAMs, tracking first, and both complete
   * - end while the previous layer's stream runs
     - accepted; the write-back runs at once and the new stream follows the
       running one
   * - ``STAT_DATA`` read against tracking or the exponent unit
     - the read waits for a free SRAM cycle; it returns the entry from before
       or after an update in flight (order free), never a mix
   * - ``ERROR`` write of 1 in the cycle an error is raised
     - the new error stays set
   * - table word against the exponent write-back
     - cannot meet: ``west_tbl_ready`` is low from start until the write-back
       ends, and a word offered meanwhile is taken once the tables open
   * - table word in the cycle in which a start takes effect (the last cycle
       of ``west_tbl_ready``)
     - taken and written before the list read of that start, so an outlier
       list word taken then is the list that the layer uses
   * - outlier list read against a list write
     - cannot meet: lists are written only in TABLES and read only after start
   * - weight-maxima word against tracking
     - cannot meet: tracking runs only while the tables are closed, and a word
       taken with the start is written before the first column maximum
   * - two weight-maxima words for the same statistics SRAMs in consecutive
       cycles
     - the second waits one cycle in the block, and ``west_tbl_ready`` is low
       for the two cycles after it is taken (West, weight-maxima pace)
   * - two table words for one address
     - written in the order taken, so the later one stays
   * - weight-maxima word against a bank being streamed or waiting to be
     - taken and held until the bank's stream has ended (West, weight
       maxima against the stream)
   * - start with the other bank while a weight-maxima word is held
     - accepted; the word stays held through the layer and is written once
       the tables open again
   * - exponent beat while ``west_sexp_ready`` is low
     - the beat stays on ``west_sexp_data`` unchanged until it is taken
   * - beat in the first cycle after ``rst_n`` rises
     - no credit is held after reset, so a compliant array sends none; a
       beat sent anyway is dropped and sets no error
   * - register request in the first ``reg_clk`` cycle after ``reg_rst_n``
     - served normally
   * - register request while the core is in reset
     - waits with no acknowledge until the core leaves reset, then is served

Resets
------

Both resets are active low and are taken through a two-flop synchronizer in
their own domain. ``rst_n`` is then distributed through two more register
stages (top and slice), so the core is in reset from the third to the fifth
rising edge of ``clk`` after ``rst_n`` falls, until the same number of edges
after it rises. ``reg_rst_n`` then passes one more register, so the register
side takes its reset at the fourth rising edge of ``reg_clk`` that samples it
low and runs again from the fourth that samples it high. A ``reg_ack`` that
falls due before then is still given, whether or not ``reg_req`` is still
high. Each reset must be held low for at least 8 cycles of its own
clock. That covers the synchronizer, the distribution and the clock gates,
which pass the clock while their domain is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - layer state to TABLES, configuration registers, ``STAT_INDEX`` and
       ``ERROR`` to zero, credits, activations, a held table word,
       staging contents, all
       pending results, the write-back and every exponent stream (running or
       waiting) dropped; the SRAM contents are kept but the layer must be
       configured and its tables loaded again; the array must reset its
       credit count with the block
   * - ``reg_rst_n`` alone
     - the register side returns to idle; a request in flight is not
       acknowledged and must be repeated unless its ``reg_ack`` falls due
       before the register side takes the reset; core registers are kept
   * - both
     - both of the above

``rst_n`` in each phase of a layer:

.. list-table::
   :header-rows: 1

   * - phase
     - outcome
   * - TABLES, during a table load
     - a weight-maxima word taken at clock edge T is dropped whole when the
       first rising edge of ``clk`` that samples ``rst_n`` low is T + 2 or
       earlier, dropped or written whole when it is T + 3 or T + 4, and
       written whole when it is T + 5 or later; at LANES = 3 a word at T + 3
       or T + 4 can also be written in some statistics units and not in
       others, because a later word shares only some of its units
   * - TABLES, a weight-maxima word held for a stream
     - the word is dropped; ``west_tbl_ready`` is high once the core leaves
       reset
   * - RUNNING or END_PENDING
     - the layer is abandoned; the statistics of its bank keep what tracking
       had written, and ``BEATS`` and ``GROUPS`` read zero
   * - WRITEBACK
     - the write-back and the stream are abandoned; any part of the column
       words may hold the new exponents, so the column words must be loaded
       again
   * - exponent stream running or waiting, in any state
     - ``west_sexp_valid`` is low once the core is in reset and stays low
       until the next layer's write-back; the beats not taken are lost,
       ``STATUS[3]`` reads zero and a start on either bank is accepted

``reg_rst_n`` leaves the core alone in every phase: a layer, its
write-back and its stream go on, and only a register transfer in flight is
affected, as below.

Register transfer and resets, by phase (REQ: the register side has raised
its request level; ACK: the core has done the access and raised its
acknowledge level):

.. list-table::
   :header-rows: 1

   * - phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - idle
     - no effect on the register side
     - no effect on the core
   * - REQ raised, not yet seen by the core
     - the request waits until the core is out of reset, then the access is
       made and acknowledged
     - the register side forgets the request; if ``reg_req`` is still high
       after the reset, the access is made once and acknowledged
   * - core has done the access, ACK not yet seen
     - the core leaves reset idle, sees the request still up and makes the
       access again: a read returns the value after reset, a write is
       applied again; one ``reg_ack`` follows
     - the core's acknowledge falls once it sees no request; if ``reg_req``
       is still high after the reset, the access is made a second time and
       acknowledged once
   * - ACK seen, ``reg_ack`` given
     - no effect on the finished transfer
     - no effect on the finished transfer

Apart from a ``reg_ack`` that falls due before the register side takes its
reset, a reset never produces a ``reg_ack`` without a request, and a
side leaves reset idle and starts its next handshake only when it sees the
other side idle.

Slice interface
---------------

``epi_slice`` has ``clk``, ``rst_n`` (synchronized and distributed by the
top), ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, and the ports below.
Every output is driven from a register, and every input from the top comes
from a top register with the same depth for every slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``north_psum_valid``
     - in
     - 1
     - beat valid, buffered from the top port
   * - ``north_psum_data``
     - in
     - 32 x LANES
     - the slice's part of the beat
   * - ``lyr_start``
     - in
     - 1
     - one-cycle pulse; the ``cfg_*`` inputs hold from it to the next and
       are sampled in the cycle after it; the first beat of the layer comes
       at least two cycles after it
   * - ``cfg_blocks``
     - in
     - 9
     - column blocks per group, N/L
   * - ``cfg_ocount``
     - in
     - 4
     - input outlier count
   * - ``cfg_olist_valid``
     - in
     - 8
     - list position p holds a channel
   * - ``cfg_olist_index``
     - in
     - 96
     - channel of position p in bits [12p+11:12p]
   * - ``tbl_valid``
     - in
     - 1
     - a table word for this slice
   * - ``tbl_weight``
     - in
     - 1
     - 1: outlier weights of lane ``tbl_lane``; 0: column words of all lanes
   * - ``tbl_lane``
     - in
     - 2
     - lane within the slice
   * - ``tbl_index``
     - in
     - 8
     - block m
   * - ``tbl_data``
     - in
     - 128
     - table word, laid out as at the top
   * - ``oact_valid``
     - in
     - 1
     - activation beat
   * - ``oact_beat``
     - in
     - 3
     - 0 to 3: token's activations, 4: input scales
   * - ``oact_data``
     - in
     - 128
     - activation beat
   * - ``rcp_valid``
     - in
     - 1
     - reciprocals of the oldest group not yet given them
   * - ``rcp_data``
     - in
     - 64
     - BF16 reciprocal of token t in bits [16t+15:16t]
   * - ``wb_valid``
     - in
     - 1
     - exponent write-back beat; at least 3 idle cycles between beats
   * - ``wb_index``
     - in
     - 8
     - block m
   * - ``wb_exp``
     - in
     - 8 x LANES
     - exponent for lane i in bits [8i+7:8i]
   * - ``tmax_valid``
     - out
     - 1
     - partial token maxima of a group
   * - ``tmax_data``
     - out
     - 60
     - magnitude (15 bits) of token t in bits [15t+14:15t]
   * - ``cmax_valid``
     - out
     - 1
     - column maxima of a block over the group's four tokens
   * - ``cmax_index``
     - out
     - 8
     - block m
   * - ``cmax_data``
     - out
     - 15 x LANES
     - magnitude for lane i in bits [15i+14:15i]
   * - ``res_valid``
     - out
     - 1
     - result beat
   * - ``res_token``
     - out
     - 2
     - token of the beat
   * - ``res_last``
     - out
     - 1
     - last result beat of its group
   * - ``res_data``
     - out
     - 8 x LANES
     - INT8 result for lane i in bits [8i+7:8i]
   * - ``olo_valid``
     - out
     - LANES
     - lane i's value belongs to a listed outlier channel
   * - ``olo_pos``
     - out
     - 3 x LANES
     - its list position
   * - ``olo_data``
     - out
     - 16 x LANES
     - its BF16 value
   * - ``err_overrun``
     - out
     - 1
     - one-cycle pulse: a staging write met a word not yet drained

The four slices run in lockstep: they see the same ``north_psum_valid``,
``lyr_start``, ``oact_*``, ``rcp_*`` and ``wb_*`` in the same cycles, so
their outputs change in the same cycles too.
