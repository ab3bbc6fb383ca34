Foyaite-EPI specification
=========================

Foyaite-EPI is the GEMM epilogue of one matrix core of an inference
accelerator. The core is a 128x128 INT8 output-stationary array that runs
W8A8 layers with per-channel smoothing and up to eight BF16 outlier channels
per layer. The epilogue takes the array's INT32 partial sums, dequantizes
them, adds the outlier side term and rounds to BF16 into staging. Once a
group of four tokens is complete it applies the next layer's smoothing
exponents, finds each token's absolute maximum across the block, and writes
INT8 results with a per-token scale to the activation buffer. Outlier
channels of the next layer leave in BF16. The block also tracks per-channel
maxima over the layer's tokens and turns them into the next smoothing
exponents at the layer boundary.

The ports, registers, table formats and the outcome of every request that
can meet another are in the interface note (``doc/interface.rst``). This
document gives the function, the arithmetic bit for bit, the pipeline and
the physical plan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 870 ps (1.15 GHz) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
   * - register clock ``reg_clk``
     - 5 ns, asynchronous to ``clk``
   * - scan shift
     - 10 ns on both clocks, ``scan_en`` = 1
   * - throughput
     - L partial sums in and L INT8 results out per cycle, sustained (16
       at LANES = 4)
   * - port to staging write
     - at most 15 cycles for every beat
   * - token-scale loop
     - at most 7 cycles, slice register to slice register
   * - input delay
     - 350 ps north, 475 ps west, 2.0 ns register port
   * - output delay
     - 435 ps, 2.0 ns register port
   * - SLVT share
     - at most 32% of instances at each level
   * - static IR drop
     - 3% per rail: 0.5% in the slice, 2.5% at the top
   * - slice utilization
     - 62%
   * - channel between slices
     - at most 10 um

Organization
------------

The block has two levels. ``epi_slice`` is hardened once and placed four
times as ``u_slice0`` to ``u_slice3`` from west to east. Each slice has
``LANES`` lanes (4, range 2 to 4), so the block has L = 4 x LANES lanes. The
top level ``epi_top`` holds the units that see the whole block:

* the north strip, with the credit logic and the buffered beat valid;
* the west logic, which decodes table words and forwards activations;
* the token-scale unit, with the cross-slice maximum and the reciprocal and
  scale tables;
* four statistics units, one beneath each slice, each with a 256x256 SRAM
  and the logic that tracks maxima, computes exponents and writes them back
  into its slice;
* the exponent unit, which holds the settings of a finished layer and
  assembles the exponent
  stream;
* the outlier lists, two 128x64 SRAMs;
* the south port, with the outlier collection;
* the register block, its ``reg_clk`` side, and the reset synchronizers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - top
     - total
   * - outlier weights
     - fakeram_256x128
     - 4
     -
     - 16
   * - column words
     - fakeram7_256x32
     - 4
     -
     - 16
   * - staging
     - fakeram_256x128
     - 4
     -
     - 16
   * - channel statistics
     - fakeram7_256x256
     -
     - 4
     - 4
   * - outlier lists
     - fakeram7_128x64
     -
     - 2
     - 2

Each memory sits behind a wrapper (``epi_sram_256x128``, ``epi_sram_256x32``,
``epi_sram_256x256``, ``epi_sram_128x64``). The wrapper drives chip enable only
for an access, gives zero read data in the cycle after a write or an idle
cycle (the macro's output is unknown then). A write takes the port before a
read in the same cycle, and that read returns zero.

Data order
----------

The array drains in groups of four tokens. Within a group it sends column
block b = 0 .. N/L - 1, and for each block the four tokens in turn, so one
beat is one token and L consecutive columns. Lane j owns columns j, j + L,
j + 2L and so on, which gives 256 columns a lane and a layer width N of at
most 256 L, in steps of 2L (4096 and 32 at LANES = 4). The interface note
gives the slice and lane of every channel (Lane counts).

A lane's column stays for four beats. A staging word (128 bits, eight BF16)
holds two column blocks of all four tokens, value (block b, token t) in bits
[16(4(b mod 2) + t) + 15 : 16(4(b mod 2) + t)] of word b/2. A lane fills
one word every eight beats. A four-token buffer is 128 words, and the two
buffers fill the 256x128 staging SRAM: group g uses buffer g mod 2.

Arithmetic
----------

This section is the reference for the Python model, which follows it bit for
bit.

BF16
~~~~

A BF16 value has a sign s, a biased exponent E (8 bits) and a fraction F
(7 bits). E = 0 is zero, whatever F holds: subnormal inputs are zero. E = 255
with F = 0 is infinity, and with F other than 0 it is NaN. Otherwise the
significand is M = 128 + F and the value is (-1)^s x M x 2^(E - 134). The
block produces only one NaN, 0x7FC0, and never produces infinity or a
negative zero. The magnitude code of a value is its low 15 bits; for values
that are not NaN, magnitudes compare as unsigned integers.

Lane value
~~~~~~~~~~

For a beat of token t and column c, the lane computes one BF16 value v from

* the partial sum p (INT32),
* the column word of c: factor d (BF16), exponent e_c (signed 8 bits) and
  the exclude flag,
* the token's input scale a (BF16) and outlier activations x_0 to x_7,
* the column's outlier weights w_0 to w_7, and
* the input outlier count K (``OUTLIERS``, sampled at start).

1. If the column is excluded, v = 0.
2. If any of d, a, and x_k, w_k for k < K is infinity or NaN, v = NaN.
3. Side terms, for k < K. If x_k or w_k is zero, the term is zero. Otherwise
   its sign is s_x XOR s_w, its significand S_k = M_x x M_w (16 bits) and its
   exponent E_k = (E_x - 127) + (E_w - 127). Its value is S_k x 2^(E_k - 14).
   Terms k >= K are zero.
4. Main term. If p, d or a is zero, the term is zero. Otherwise its sign is
   the sign of p XOR s_d XOR s_a. Let P = abs(p) (32 bits; abs(-2^31) =
   2^31), and n the position of its leading one. P is shifted left by
   31 - n, Q is the top 16 bits of the result, and q is the OR of its low
   16 bits. With G = M_d x M_a (16 bits), the significand is H = Q x G
   (32 bits), the exponent E_m = n + (E_d - 127) + (E_a - 127), and the
   value is H x 2^(E_m - 29), cut by q.
5. Alignment. E_max is the largest exponent of the nonzero terms. If all
   terms are zero, v = 0. Each term is aligned to a window of 26 fraction
   bits below 2^E_max, with r = E_max - E_i:

   * side term: A = floor(S x 2^12 / 2^r);
   * main term: A = floor(H / 2^(3 + r)).

   The sticky rule: if any bit was lost by the floor, or for the main term if
   q = 1, the least significant bit of A is set to 1. A shift that loses
   every bit of the significand therefore gives A = 1.
6. Sum. Z is the sum of the aligned terms, each negated if its sign is 1,
   as an exact integer (33 bits two's complement suffice).
7. Rounding. If Z = 0, v = 0. Otherwise v has the sign of Z. With
   A = abs(Z) and h the position of its leading one, the significand is
   bits [h : h - 7] of A, rounded to nearest, ties to even, on bit h - 8 and
   the OR of the bits below it (for h < 8 there is nothing to round). A
   carry out of rounding gives significand 128 and h + 1. The biased
   exponent is E_max - 26 + h + 127. At 255 or more the value saturates to
   the largest finite magnitude (0x7F7F with the sign); at 0 or less it is
   zero.

Smoothing
~~~~~~~~~

Stage 6 applies the column's exponent: v_s = v x 2^(-e_c). For a zero or
NaN v, v_s = v. Otherwise the biased exponent becomes E - e_c, saturating to
the largest finite magnitude at 255 or more and flushing to zero at 0 or
less.

Maxima
~~~~~~

The column maximum of column c over a group is the largest magnitude code of
v over the group's four tokens, taken before the smoothing exponent is
applied, with NaN and excluded columns counting as zero. The top keeps, for
each channel c of the layer's bank, the largest column maximum of the
layer's groups. The first group of a layer replaces the stored value instead
of comparing with it.

The token maximum A of a token is the largest magnitude code of v_s over
columns 0 to N - 1, leaving out NaN, excluded columns and the channels of
the layer's outlier list.

Reciprocal, scale and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If A = 0, the reciprocal r and the scale s are zero. Otherwise, with E_A and
F_A the exponent and fraction of A:

* r = 127 / A rounded to BF16, nearest even. It is made from a 128-entry
  table on F_A, holding 127 / (1 + F_A/128) rounded to BF16, whose exponent
  is then lowered by E_A - 127. A biased exponent of 255 or more saturates
  to 0x7F7F.
* s = A / 127 rounded to BF16, nearest even, from a second table on F_A
  holding (1 + F_A/128) / 127, whose exponent is raised by E_A - 127. A
  biased exponent of 0 or less gives s = 0.

The INT8 result of value v_s in token t is q = 0 for a listed outlier
channel, an excluded column, NaN, zero, or r = 0. The value of a listed
channel leaves on the outlier port as v_s. Otherwise it is the exact
product v_s x r rounded to the nearest integer, ties to even, clamped to -127
to 127. ``south_scale`` carries s with every result beat of the token.

Smoothing exponents
~~~~~~~~~~~~~~~~~~~

The block approximates log2 of a positive BF16 y with exponent E and fraction
F by the piecewise-linear code L(y) = 128 (E - 127) + F, in units of 1/128.
For channel c, with X the tracked activation maximum and W the loaded weight
maximum (its sign ignored) and alpha the ``ALPHA`` register (0 to 256):

* e = 0 if c is in the layer's outlier list, if X or W is zero, or if W has
  exponent 255;
* otherwise D = alpha L(X) - (256 - alpha) L(W), and
  e = floor((D + 2^14) / 2^15), clamped to -127 to 127.

So e is round(alpha' log2 X - (1 - alpha') log2 W) with alpha' = alpha/256,
halves rounded up. An ``ALPHA`` value above 256 is used as written. The
exponent field of a loaded column word is used over its whole range, -128
included.

The lane value is not always the correctly rounded sum of its exact terms:
the partial sum is cut to 16 bits, and the sticky bits of several inexact
terms can hide each other. In random beats about one value in 1,500 differs
from exact rounding by one unit in the last place, so every check compares
against these steps and never against exact arithmetic.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ahead
     - column word and outlier weights of the next block read and
       registered; the beat's token activations and input scale registered
       beside the lane together with the port register
   * - port register
     - partial sum and valid
   * - 1
     - sign and magnitude, leading-one position and normalization of the
       partial sum; the eight 8x8 significand products and their exponents;
       factor times input scale
   * - 2
     - main product; the largest of the nine exponents
   * - 3
     - alignment of the nine terms with the sticky rule
   * - 4, 5
     - carry-save sum of nine terms, carry-propagate add, leading-one count
   * - 6
     - normalize, round, smoothing, token and column maxima
   * - write
     - the word's eighth value goes from stage 6 into the staging write with
       the seven held in the gather register, and a word that waits on a gap
       is also written as it stands

A beat taken into the port register at edge k is in the stage 6 register
after edge k + 6, and its value can be written at edge k + 7. A word is
written once its eighth value is in stage 6, so the first beat of a word is
written at edge k + 14 when the word's beats come without gaps.

When valid has gaps inside a word, the slice times the oldest value that has
left stage 6 without being written. Once that value has spent eight cycles in
the gather register, which is edge k + 15 of its beat, the word is written as
it stands, with zero in the positions not yet filled. The write takes every
value that has reached stage 6, so the timing starts again with the next
value to arrive, and the word is written again when that value reaches its
own limit or when the word completes, whichever comes first. Every beat is
therefore in staging at most 15 cycles after it was taken into the port
register. A complete word is not written again, and the drain reads a group
only once all its words are complete, so a timed write cannot meet a word
that the drain reads.

Timed writes are at least nine cycles apart, because the value that starts
the next timing reaches stage 6 after the previous write. Writes of complete
words are at least eight cycles apart, one for every eight beats. A lane
therefore writes at most twice in any eight cycles, and the drain reads one
word for every eight values it sends. The single-port staging SRAM serves a
write before a read. A read that meets a write waits for at most two cycles,
which the word held ahead of the drain covers.

Credits
-------

The credit logic sits in the north strip beside the output register of
``north_credit``. After reset the credit count is zero. At start the layer's
beat count is known from ``COLUMNS`` and ``TOKENS``. The logic grants one
credit a cycle while the credits granted stay within the bounds of the
interface note: accepted beats plus 15, the beats of groups whose
activations are in the slices, and the layer's beats. The bounds hold for
every credit, the first 15 of a layer included, so no credit is granted
before the first group's activations and input scales are in the slices,
and none is left over at the end of a layer. Since the epilogue
never stalls a beat, a credit is a reserved place, returned as the beat is
taken; the loop through the array is about four cycles, well inside 15.

The logic keeps a copy of the array's count, signed and as wide as a layer's
beats. Every beat taken while a layer runs spends one from it, so a beat
sent without a credit takes the copy below zero as it takes the array's
count, and the layer's later grants bring both back level. A beat taken
between layers spends only a credit that the array still holds.
``ERROR.beat_without_credit`` is set by every beat that meets no credit in
the copy.

Token scale loop
----------------

When a group's last beat leaves stage 6, each slice registers the maxima of
its lanes for the four tokens (slice register 0). The top registers them
beside each slice (1), takes the four-way maximum (2), looks up and forms
the reciprocal and scale (3 to 5) and sends the reciprocal back from its
output register (6); the slice registers it (7 at the most). Each slice holds
reciprocals for two groups, so group g + 1's values can arrive while group g
still drains. The drain of a group starts when its reciprocals are in and
the previous group's drain has been issued.

Drain
-----

The drain reads the buffer's words in write order, one word ahead, and
sends one INT8 per lane per cycle in the north order. A new group may fill a
buffer that is still draining: with the fixed loop, the write of word k of
group g + 2 trails the drain's read of word k of group g by at least N/4 - 8
cycles, so the fill never overtakes the drain. The slice still compares the
two and raises ``err_overrun`` if a write reaches a word that has not been
read.

Channel statistics
------------------

The statistics are kept by slice. With L = 4 x LANES lanes, channel c is
in lane c mod L of slice (c mod L) div LANES, and the statistics unit
beneath slice k holds both banks of that slice's channels in its own
256x256 SRAM. An entry holds the weight maximum in bits [15:0] and the
activation maximum in bits [31:16], as ``STAT_DATA`` shows it.

A row holds 8 entries of one bank. Column blocks m and m + 1 (m even) of
bank b share row 128 b + m/2, with block m in entries 0 to LANES - 1 and
block m + 1 in entries 4 to LANES + 3. With fewer than four lanes the other
entries stay unused, and channels beyond the column memories have no entry.

Updates
~~~~~~~

A slice's column maximum (LANES values every four cycles) and a
weight-maxima table word each change half a row. The macro has no write
mask, so every update reads the row and writes it back whole:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - the column maximum or the unit's half of the table word is
       registered beside the SRAM
   * - 1
     - the read of the row is loaded into the port registers
   * - 2
     - read of the row
   * - 3
     - the row is registered as it leaves the SRAM, since it arrives late in
       the cycle
   * - 4
     - the half row is merged in and the whole row loaded into the port
       registers, or one cycle later when the next update's read takes the
       port
   * - 5 or 6
     - write of the row

Every SRAM input (address, chip enable, write enable and write data) is
driven straight from these port registers, so no logic and no long wire lies
in front of a macro pin. Exponent and ``STAT_DATA`` reads pass through the
same registers, and their data leave the SRAM two cycles after the port is
granted.

The first group of a layer replaces the activation maxima, and later groups
keep the larger value. A weight-maxima word writes its weight maxima and
clears the activation maxima of its channels, and the other half of the row
is kept as read.

Updates of one unit are at least two cycles apart, so the next update can
read a row whose write is still to come. When it reads the row just merged,
it takes the merged row from the port's write register instead of the
SRAM's older copy. The merged row is always in that register before the next
row leaves the SRAM. This interlock serves tracking and table words alike, although
the two never meet, because tables are taken only between layers. Exponent
and ``STAT_DATA`` reads use the port only when no update needs it.

Weight-maxima word w (channels 8w to 8w + 7) gives half a row to each unit
that holds one of its channels. The channels of one unit in a word always
lie in one column block, so no unit takes more than half a row of a word. At
LANES = 4 the units are 0 and 1 for even w and 2 and 3 for odd w, and word
w XOR 2 owns the other half of both rows. At LANES = 2 a word is one whole
block and reaches all four units, and at LANES = 3 it reaches three or four.
The west logic sends a word to its units in the cycle after it is decoded,
and holds it one more cycle when one of its units took a word in the cycle
before. Words in ascending or descending address order therefore pass at
one a cycle at LANES = 4, and words that share their units pass at one every
other cycle. A word for a
bank that is being streamed is held as a whole, so neither of its units
sees it until the stream has ended (Layer sequence).

Exponents and write-back
~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a layer the exponent unit copies N, ``ALPHA``, the bank and
the outlier list once and fans them out to the four units. Each unit works
through the layer's column blocks in order, in jobs of B blocks: B = 2 at
LANES = 2, where a job is one row, and B = 1 at LANES = 3 and 4. A layer has
J = N / (B L) jobs, which is N/16 at LANES = 2 and 4 and N/12 at LANES = 3.
For job k, unit s reads the row that holds its channels of blocks Bk to
Bk + B - 1 and computes their P = B x LANES exponents (4, 3 and 4) one
channel a cycle in a five-stage pipeline. Exponent j of the job, for j = 0
to P - 1, is that of channel

  c = L (Bk + j div LANES) + LANES s + j mod LANES.

A unit starts at most one job every four cycles.

The write-back comes first. A unit sends each block's exponents to its own
slice as a write-back beat, and never sooner than four cycles after the
previous one, because the slice takes a write-back beat without a ready and
updates the column word over the next three cycles. When a job holds two
blocks (LANES = 2), the second block waits four cycles in a holding
register. A write-back read also serves the stream while the stream is at
the same job and has room, and otherwise the stream reads the bank again
once the write-back is done. The write-back ends when every unit has sent
its last beat and its slice has had the three cycles to finish.

Each unit sends the P exponents of a job as one 32-bit part, exponent j in
bits [8j+7:8j] and zero above bit 8P - 1, so 128 bits cross the band. The
exponent unit queues three parts per unit and takes a job once every queue
holds its part. A unit reads at most three jobs ahead: at LANES = 2 and 4 a
credit returns when the loader takes a west beat, and at LANES = 3 when the
exponent unit takes a job from the queues.

* At LANES = 2 and 4 job k is west beat k, and exponent j of unit s goes to
  beat position L (j div LANES) + LANES s + j mod LANES.
* At LANES = 3 job k is column block k, with exponent j of unit s on lane
  3s + j of the block. The exponent unit packs the blocks in channel order
  into west beats of 16 channels, four blocks to three beats (interface
  note, Exponent stream). It keeps the channels of a beat not yet complete
  in a 96-bit register and takes a block only while its output buffer has
  room. A block that completes a beat sends that beat to the buffer. When
  the layer's last block leaves a beat with only its low eight channels
  (N an odd multiple of 24), that beat follows with zeros above once the
  buffer has room, so a layer always sends ceil(N/16) beats.

The write-back of a layer is N/L write-back beats four cycles apart in every
slice, which is a little over 1,024 cycles for N = 4096 at LANES = 4, and
the stream runs at up to one job every four cycles. These figures follow
from the design; the bench (``tables``, ``streams`` and ``layers``) checks
the exponents and the column words against the model, not these times.

Layer sequence
--------------

A layer runs as configure, table load, start, traffic, end and exponent
update. Tables are taken only between the end of the exponent write-back and
start. At start the top reads the layer's outlier list and sends it with the
layer's configuration to the slices. ``OUTLIERS`` is the number of outlier
terms in the layer's own dot product and nothing else. The list names the
channels that leave in BF16, and each of its positions is used or empty by
its own flag, whatever ``OUTLIERS`` holds. A channel may stand at several
used positions. A slice reports a column at its lowest used position only,
so the top notes for each position the lowest used position of the same
channel as it reads the list, and the south port fills every such position
from that one.

At end, once every group is drained, the exponent unit copies the layer's N,
``ALPHA``, bank and outlier list, reads that bank, computes the exponents of
channels 0 to N - 1, writes them into the slices' column words
(read-modify-write, one block every four cycles) and streams them west. The
write-back and the whole stream use this copy, so a later configuration
write or start cannot change an exponent that is still to be streamed.
Exponents computed at the end of a pass apply from that layer's next pass:
the loader folds them into the next weights and returns them in the column
words at the next table load, so the slices and the weights always use the
same exponents.

Start is refused while the bank that the new layer would track into is still
being streamed. For the same reason a bank that is being streamed, or whose
stream waits behind another, takes no weight maxima. Such a word waits in
the west port register until that stream has ended, so the loader must keep
taking exponent beats while its table load waits (interface note, West).

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge. The top's tree drives the
four slice clock pins and its own registers, and balances the top's
interface registers to the slices' insertion delay (Clock trees below).
``reg_clk`` enters on the east edge and clocks only the register port's own
side.

The register port crosses with a four-phase level handshake. The request
level goes into ``clk`` through a two-flop synchronizer and the acknowledge
level back into ``reg_clk`` the same way. Address and data are held in the
``reg_clk`` domain while the request is up, and read data is held in the
``clk`` domain, through a core reset too, until the register side has taken
it. These holding registers have no
reset and load only at their step of the handshake. The core clears its
acknowledge level only once it sees the request low. After either reset, a
side starts a new transfer only when it sees the other side idle.

Each reset input goes through a two-flop synchronizer in its own domain and
then a registered distribution, with one stage beside each slice. Every flop
with a reset resets synchronously (the register port's holding registers
have none). Each functional clock gate takes its domain's
synchronized reset into its enable, so that flops behind it see the reset.
The minimum length of each reset is 8 cycles of its clock (interface note).

Scan and clock gating
---------------------

Every flop is a scan flop. Eight core chains each run through slices 0 to 3
and then a top segment; each slice has eight chains on its south edge. Chain
8 holds the ``reg_clk`` flops alone, so no chain mixes clocks, and no chain
ends on a synchronizer's first stage.

A chain is first stitched by location and, once the clock tree is built,
stitched again through the same flops between the same ends: leaf by leaf
from the latest clock arrival to the earliest, and within a leaf from each
flop to its nearest neighbour, keeping the first and last flops in place.
By the clock stage's estimates a shift path then runs into a flop clocked
no later than the one that launches it, except across leaves of equal
arrival. The routed trees move some leaves, so the routed layouts keep 156
hold buffers on shift paths in the slice and 295 at the top (Hold 2).

Clock gates are integrated clock gates behind ``epi_clock_gate``, with the test
enable on ``scan_en``. They gate the lane stages when no beat is in them, the
gather registers, the table and configuration registers, the activation
store, the statistics and exponent units and the core side of the register
block. The slice's port register, the west port registers and the
``reg_clk`` side of the handshake load with plain enables or every cycle,
because their enables would come straight from ports.

Clock trees
-----------

Every path across a slice edge or a port is timed with a launch clock on one
branch of the tree and a capture clock on another, and the 5% derates act on
both. Each 100 ps of insertion therefore costs about 10 ps on such a path,
so both trees are built for the least insertion that balances, and skew
comes second. Port budgets count from the mean clock arrival at the
registers (Slice port budgets), so the insertion is not part of them, but
its derated share is. The scripts find the sinks, the gates and the slice
pins by query (``flow/<level>/clock.tcl``).

Cells
~~~~~

The trees use LVT buffers from BUFx4 to BUFx24, with a BUFx24 at the root
next to the clock pin. The approved list removes every SLVT clock buffer and
clock gate, and no SLVT buffer stands in for one. At SS an LVT buffer stage
is about a fifth faster than an RVT one, and the tree needs fewer of them. On
one slice placement the RVT tree
took 9 levels, 914 buffers and 445 to 457 ps, and the LVT tree 7 levels, 265
buffers and 259 to 278 ps (Route 7).

Clock gates
~~~~~~~~~~~

Synthesis gives one clock gate per enable, 77 in the slice and 17 at the
top. The gates stay where placement puts them, next to their enables'
logic, and the builder balances each gated branch against the free ones.
The slice's tree reaches a gate up to 152.8 ps before the last register
behind it. Gates copied once per 30 um square of their registers cut that
to 78.5 ps and the slice's insertion by about 10 ps (Route 7), but the
equivalence checks then found no partner for the 9,227 flops behind the
copies, so the gates are not copied.

Slice
~~~~~

* The clock pin stands at the middle of the south edge, since the top feeds
  the slice from the band below it and the north edge holds the partial-sum
  pins. The farthest sinks, at the north ends of the two logic channels,
  lie about 280 um from the pin.
* 10,046 flops, 12 SRAM clock pins and the 77 gates are the sinks. The
  builder groups them into leaves of up to 64 pins at a slew aim of
  37.5 ps at SS, and balances the gated branches against the free ones.
* The tree routes on M5 and M6, the layers above the SRAMs' pins, which
  it can cross.
* The tree is built for a mean insertion of at most 280 ps at SS and a skew
  of at most 40 ps, both without derates (the builder's own bound is 25 ps,
  which the timer reads as about 60 ps with derates). An SRAM clock pin
  loads a leaf like about 50 flop clock pins.

Top
~~~

* The clock pin stands at the middle of the south edge, and the root buffer
  of each tree stands at its port. The slice clock pins lie at x = 77.5,
  237.8, 398.0 and 558.4 um on the band's north edge (y = 97.2 um), up to
  340 um from the port, and the top's tree reaches them in four buffer
  stages.
* The top's own registers are balanced to the slice pin's arrival plus the
  slice's insertion from its timing view, so that a path across a slice
  edge sees only the uncertainty.
* The tree routes on M6 and M7, which cross over the statistics SRAMs. On
  M5 the branch to slice 2 went round SRAM 2 and reached the slice 75 ps
  after the others. The nets of the tree that drive no register (the trunk)
  have M6 and M7 as their layers and double spacing on M6 at the default
  width. A double width is off the kit's width list, and the next legal
  width (0.16 um) made the trunk detour round the crowded band edge (Route
  9). M7 keeps its own spacing: each free M7 track lies beside a reserved
  one, so at double spacing the trunk could take no M7 track.
* Every net of the tree is held to 1.1 times the rectilinear spanning tree
  of its pins plus 10 um, and the router routes these nets first. Over the
  statistics SRAMs M6 is the only horizontal layer and it is full; without
  the bound one trunk net ran 333 um round SRAM 1 for pins 200 um apart
  and clocked 2,740 registers 51 ps late (Sign-off 17).
* The slice pins are reached in about 160 ps at SS (four stages over
  340 um), so with the slice's 280 ps bound the top's registers would
  stand at up to about 455 ps. The target is a mean arrival at the top's
  registers of at most 450 ps at SS, which needs the slice's measured mean
  (about 250 ps) rather than its bound. The top's skew bound is 110 ps
  without derates, which holds the registers clocked apart below (35 ps,
  70 ps for slice 3's copies).

The SRAMs are clocked ahead of the registers at both levels. Their models
ask for 50 ps of hold at every input, and the tree clocked them 45 to 95 ps
after the registers that feed them, so every input pin took a chain of hold
buffers (Hold 1). Once the tree is built, each SRAM gets a BUFx12f of its
own beside its clock pin, fed from the net up its branch whose arrival lies
nearest to the registers' mean less 80 ps at SS by the clock stage's
estimates; routed, the SRAMs stand 52 ps (slice) and 56 ps (top) ahead of
the registers' mean. The SRAMs' inputs had 60 ps or more of setup to spare
at SS, and their outputs 129 ps or more.

One group of interface registers is clocked apart on purpose. The
activation copies of slices 2 and 3, which capture ``west_oact_data`` after
300 to 340 um of the band, and the activation stream's group counter, which
stands about 300 um from the west pins, hang on a buffer of their own behind
their leaf of the tree and capture about 35 ps after the other registers of
that leaf; slice 3's copies, the farthest, hang on two buffers in a row and
capture about 70 ps after. Their inputs gain that time within the 475 ps
budget of the west stream, and their outputs, which have more to spare, give
it up. A register
of the group whose input has under 40 ps of hold slack stays on its leaf.
Every other port register stays within the sign-off's 43.5 ps window
around the port registers' mean.

Physical plan
-------------

The layout scripts compute the outline from the netlist, so the figures
below move with the cell count.

The plan estimated 65,000 instances a slice and 35,000 at the top, about
295,000 in all. At LANES = 4, the top of its range, synthesis gives 48,390
cells a slice and 46,840 at the top, 240,400 over the hierarchy. Routed,
without fill and decap cells but with taps and the repairs' buffers, the
slice has 59,862 instances and the top 66,362, 305,810 in all (Sign-off
17), with 54
SRAMs (12 a slice, 6 at the top). The README names the runs.

Slice
~~~~~

* Height 856 rows (231.12 um). A lane's SRAM column is 42 um (256x32 column
  words, nearest the north edge) + 84 um (256x128 outlier weights) + 84 um
  (256x128 staging) = 210 um, flush with the north edge. The SRAMs of a
  column stand 0.96 um apart, since abutted SRAMs left a spacing marker at
  the lowest pin of the upper one, and 19.2 um (71 rows) remain at the south
  edge for slice control and the south interface. Every SRAM origin is a
  multiple of 48 nm, so the M4 pins sit on M4 tracks.
* Width from the area. The plan's 62% is the routed slice's utilization
  (cells, taps and SRAMs over the core). From the scan netlist with about
  ten taps a row (7,813 um2 of cells, 12,640 um2 of SRAM) to the routed
  layout, repairs, the tree and hold buffers add about 3.2% since the hold
  buffers were cut (5.5% before), so the estimate is sized to 60.56% and
  the slice is 2740 sites wide (W = 147.96 um, 34,196 um2). The hold margin
  is 8 ps on every path, which covers the 4 to 6 ps by which hold inside the
  slice reads worse in flat timing than alone. The SRAMs' checks keep 20 ps:
  at 62% the routed hold into the outlier-weight SRAMs' data pins fell
  8.6 ps below its global-route figure and sign-off read it 4 ps lower
  again, 2.2 ps short at a 10 ps margin.
* The SRAM columns of lanes 0 and 3 are flush with the west and east edges,
  and those of lanes 1 and 2 stand back to back in the middle, each turned
  so that its pins (left edge, M4) face its lane's logic. Each pair of lanes
  shares a channel of (W - 4 x 16.72 um)/2 = 40.54 um.
* Rows stop 1.0 um (x) and 0.54 um (y) from each SRAM. In front of the pins a
  soft placement blockage leaves one M5 track for every four signal pins:
  3.2 um for a 256x128 (267 pins) and 1.0 um for a 256x32.
* The partial-sum pins of lane i lie on the north edge above lane i; every
  other port, ``clk`` at the middle and the eight scan chains in eighths,
  lies on the south edge. Pins are on M5.
* Signals route on M2 to M6 (the clock on M5 and M6). The grid has M1 and M2
  rails, M5 straps (0.12 um at 2.7 um) over the rows and SRAMs, joined to the
  SRAMs' M4 pins, and M6 straps (0.288 um at 5.4 um) that are the slice's
  supply pins.

Top
~~~

* Width 2 e + 4 W + 3 c and height 4.86 um (north strip, 18 rows) +
  231.12 um (slices) + 97.2 um (band, 360 rows). The slice origins lie on a
  multiple of 0.432 um in x and 2.16 um in y, where sites and rows meet the
  M4 and M5 tracks (0.048 um), so the slice pins lie on the top's tracks.
  The channel c is therefore the widest step on that grid that stays within
  10 um: for W = 147.96 um it is 9.72 um. The edges e start at 2.16 um and
  widen in steps of 0.432 um until the die is 1.9 times as wide as it is
  tall, which 6.048 um gives: 633.096 x 333.18 um, 1.900:1, 210,935 um2
  against the goal of 216,000 um2 (Hold 2).
* The band was 120.96 um (448 rows) while the statistics of all four slices
  met in one crossbar in the middle; at 97.2 um that layout overflowed the
  trial global route by 27,330 tracks. With the statistics kept by slice the
  crossbar is gone.
* Each statistics SRAM stands upright (33.25 x 84 um) on the south edge
  under its own slice, its pins to the east, toward its unit's logic under
  the rest of the slice. SRAMs 1 to 3 stand at the west end of their slice
  and SRAM 0 28 um into slice 0, east of the two 128x64 list SRAMs, which
  are stacked at the west edge with their pins to the east. Back to back,
  two SRAMs made a 76 um wall that only M6 crosses, and the band's
  east-west wires overflowed it. No row stands over an SRAM, so the 13 um
  between an SRAM and the slice above carries only wires. The register
  block lies at the east end and the token-scale unit in the middle.
* The slice abstract closes M1 to M6 over the whole slice. M5, the pin
  layer, is opened 0.24 um deep along the north and south edges, so that the
  top's wires can land on the pins from outside.
* Signals route on M2 to M7 (the clock on M6 and M7). The M7 track grid starts
  at x = 0.016 um with a pitch of 0.064 um; every third track (x = 0.144 +
  0.192 k um) carries a routing blockage one wire wide over the full height,
  so the chip's buses own those tracks. The first M7 strap stands on the
  fourth track, since on the first its via enclosures left the die.
* The grid has M1 and M2 rails, M5 and M6 straps, M7 straps one track wide on
  free tracks, M8 straps (0.288 um at 5.4 um) exactly over the slices' M6
  pin straps and joined to them by V6 and V7 stacks on free M7 tracks, and
  M9 straps (1.6 um at 25 um) that are the top's supply pins. The top's M6
  straps take every other place of the M8 straps, the highest 4.5 um under
  the slices, and the list SRAMs have their own denser M5 and M6 straps.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice has 870 - 25 = 845 ps for every path across its edge. Port delays
count from the mean clock arrival at the registers, and the top's tree
balances its interface registers to the slice's insertion delay, so the
split needs no allowance for skew beyond the uncertainty.

.. list-table::
   :header-rows: 1

   * - slice port
     - budget
     - derivation
   * - ``north_psum_valid``, ``north_psum_data``
     - 400 ps in
     - 350 ps outside the block, 50 ps for the north strip's buffers
   * - other inputs
     - 300 ps in
     - top register (about 90 ps) and the buffered wire from the band (about
       150 ps), 60 ps for derates and repair
   * - outputs
     - 350 ps out
     - wire to the top register beside the slice (about 150 ps), its setup
       (about 30 ps) and margin

Power
~~~~~

Static drop is 3% per rail in total, 0.5% in the slice from its M6 pins and
2.5% at the top. The top is fed from the chip's power bumps, an interleaved
VDD and VSS array at 50 um or less per rail, with feed points spread over
each bump's pad on the M9 straps beneath it. Every SRAM is analysed at no
less than 2.5 mW (256x128), 1.0 mW (256x32), 4.0 mW (256x256) and 0.8 mW
(128x64). The analysis takes each SRAM's Liberty power at the workload's
activity, 3.2 mW, which covers the first, second and fourth, and adds
0.8 mW to each 256x256 SRAM, whose Liberty power there is 3.3 mW. So the
256x128, 256x32 and 128x64 SRAMs are analysed at 3.2 mW and the 256x256
SRAMs at 4.1 mW.
The SRAM views are typical only, so every SRAM timing and power figure is an
estimate and carries a 10% derate.
