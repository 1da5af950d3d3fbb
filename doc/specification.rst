Barreleye-LRA specification
===========================

Barreleye-LRA computes y = dequant(W)·x + B·(A·x) for eight tokens at a
time and returns BF16 results. W is a matrix of FP4 E2M1 weights with one
E8M0 scale for each block of 32 weights, x holds FP8 E4M3 activations with
one E8M0 scale for each block of 32 inputs, and A and B are the BF16 factors
of a rank-16 adapter. The unit is one partition of the SoC, built in ASAP7
for 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, in two levels: the top
partition ``lra_unit`` and the tile ``lra_tile``, which is hardened once and
placed eight times. Ports, registers and the fill order are specified in
Interface of lra_unit.

Operation
---------

A job processes S activation sets. A set holds eight tokens of 1,024 inputs
(batch mode) or one token (single-token mode). For each set the unit
computes R row groups. A row group is eight output rows, one for each tile,
so tile *i* computes row 8\ *g* + *i* of row group *g*. Every set uses the
same R row groups of W, which the fill stream delivers again for each set.

Batch mode
   The tiles run in lockstep. For each block *b* (0 to 31) the top
   broadcasts the activation words (*b*, 0) to (*b*, 7) on eight consecutive
   cycles. Each tile multiplies its weight block *b* with the broadcast word
   and adds the block sum to accumulator entry *t*. A row group takes
   32 × 8 = 256 cycles and each tile needs a new weight block every eight
   cycles.
Single-token mode
   Each weight block is used once. Tile *i* receives its 32 blocks on 32
   consecutive cycles while the top broadcasts the words of blocks 0 to 31
   of token 0, and accumulator entry 0 is updated on every one of those
   cycles. A row group still takes 256 cycles. A set boundary adds up to
   40 cycles, for the load of the set's activation scales.

The weight bank is read once per cycle, in the order of its addresses, so
each row group takes exactly 256 weight reads. The sustained rate is one
block per tile per cycle in batch mode, which is 256 products per cycle
with 32 lanes. It holds when the fill stream is always valid, the beats
come in the job beat order, and R is at least 129 (section Adapter
program).

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Format
     - Fields
     - Value
   * - FP4 E2M1
     - s, e[1:0], m
     - e = 0: (−1)^s × m × 0.5; e > 0: (−1)^s × (1 + m/2) × 2^(e−1).
       Magnitudes 0, 0.5, 1, 1.5, 2, 3, 4, 6. No infinity or NaN.
   * - FP8 E4M3
     - s, e[3:0], m[2:0]
     - e = 0: (−1)^s × m × 2^−9; e > 0: (−1)^s × (8 + m) × 2^(e−10).
       e = 15 with m = 7 is NaN (0x7F, 0xFF). Largest magnitude 448. No
       infinity.
   * - E8M0
     - e[7:0]
     - 2^(e − 127); 0xFF is NaN.
   * - BF16
     - s, e[7:0], m[6:0]
     - IEEE-style, bias 127. Subnormal inputs are read as zero of the same
       sign. e = 255: infinity (m = 0) or NaN.
   * - FP32
     - s, e[7:0], m[22:0]
     - IEEE binary32, used only inside the adapter lane.

The canonical NaN is 0x7FC0 in BF16 and 0x7FC00000 in FP32.

Arithmetic
----------

Block product
~~~~~~~~~~~~~

An FP4 weight is an integer *w* in units of 2^−1 (magnitudes 0, 1, 2, 3, 4,
6, 8, 12) and an FP8 activation is an integer *x* in units of 2^−9
(magnitudes up to 14 × 2^14 = 229,376). Each lane forms the exact product
*w* × *x* in units of 2^−10 as a 23-bit two's-complement integer; the
largest magnitude is 12 × 229,376 = 2,752,512. A product with a zero factor
is 0. The block sum *P* of the 32 products is exact and fits 28 bits
(32 × 2,752,512 = 88,080,384 < 2^27).

The block is NaN when the weight scale or the activation scale is 0xFF or
any of the 32 activations is NaN.

Alignment
~~~~~~~~~

The block's value is *P* × 2^(*ew* + *ea* − 264), where *ew* and *ea* are
the E8M0 codes of the weight and activation scales. The job register L
(LSB_EXP) gives the weight 2^L of the least significant bit of the 48-bit
two's-complement window. The aligned value is

   *q* = sat48(⌊\ *P* × 2^(*ew* + *ea* − 264 − L)⌋)

where ⌊ ⌋ rounds toward minus infinity and sat48 clamps to
[−2^47, 2^47 − 1]. The shift *n* = *ew* + *ea* − 264 − L lies between −519
and 500. For *n* ≥ 0 the sum is shifted left and saturates when it does
not fit; for *n* < 0 it is shifted right arithmetically, so that a negative
sum shifted out entirely gives −1.

Accumulation
~~~~~~~~~~~~

Each tile holds eight 48-bit entries *acc*\ [*t*] with a NaN flag each. A
beat with ``act_first`` sets *acc*\ [*t*] = *q* and the flag to the block's
NaN; any other beat sets *acc*\ [*t*] = sat48(*acc*\ [*t*] + *q*) and ORs the
block's NaN into the flag. The sum is computed with one more bit and then
clamped, so the order of the 32 blocks of a row matters only through
saturation. Blocks are added in block order.

Adapter
~~~~~~~

Tile *i* computes rank rows 2\ *i* and 2\ *i* + 1 of A·x for the next set,
as sixteen FP32 accumulators *u*\ [*r*][*t*] (two in single-token mode).

1. The activation *x*\ [*k*][*t*] is the FP8 value times 2^(*ea* − 127) of
   its block scale, NaN if either is NaN.
2. The product *p* = A[*r*][*k*] × *x*\ [*k*][*t*] is formed exactly
   (its significand has at most 12 bits). It is NaN when either factor is
   NaN or when an infinity meets a zero, and infinite when A is infinite.
   A finite *p* of magnitude 2^128 or more becomes an infinity of its sign,
   and one below 2^−126 becomes a zero of its sign. Otherwise it is exact
   in FP32.
3. *u*\ [*r*][*t*] starts at +0 and takes *u* = *u* + *p* in IEEE binary32
   with round to nearest even, for *k* = 0 to 1,023 in order. A result below
   2^−126 in magnitude is flushed to a zero of the exact result's sign; an
   exact zero sum is +0, also when both addends are −0. Infinity minus infinity and any NaN give the
   canonical NaN.
4. At the set boundary *u* is rounded to BF16 with round to nearest even
   (NaN stays the canonical NaN, overflow gives infinity) and returned to
   the top's u store.

B·u for tile *i* and row *y* = 8\ *g* + *i* accumulates, for each token
*t*, *v*\ [*t*] = sat48(*v*\ [*t*] + *q*\ [*r*]) for *r* = 0 to 15 in order,
starting from 0, where *q*\ [*r*] = sat48(⌊ B[*y*][*r*] × *u*\ [*r*][*t*] ×
2^−L ⌋) is the exact product of the two BF16 values aligned into the
window. The token's *v* is NaN when any B[*y*][*r*] or *u*\ [*r*][*t*] of
the row is infinite or NaN.

With the adapter off, *v*\ [*t*] = 0 and no adapter words are sent.

Output conversion
~~~~~~~~~~~~~~~~~

For each token the result is *s* = sat48(*acc*\ [*t*] + *v*\ [*t*]), read as
*s* × 2^L and converted to BF16. The eight most significant bits of
\|\ *s*\ \| are kept, with round to nearest even on the rest, and a carry
out of the rounding raises the exponent by one. With *p* the position of
the leading one after rounding, the biased exponent is *E* = *p* + L + 127.
The first row of the table that applies gives the result, so NaN takes
precedence over every other case. There are no subnormal results.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - the entry's flag or *v*\ [*t*]'s flag is set
     - 0x7FC0
   * - *s* = 0
     - +0 (0x0000)
   * - *E* ≤ 0
     - zero of the sign (0x0000, 0x8000)
   * - *E* ≥ 255
     - largest finite value of the sign (0x7F7F, 0xFF7F)
   * - otherwise
     - the sign, *E* and the seven bits below the leading one

No result is an infinity. The rounding of *u* to BF16 at the set boundary
(section Adapter) does not saturate. It gives an infinity on overflow,
which makes the token's *v* NaN and its result 0x7FC0.

Adapter program
---------------

The top drives the adapter lanes of all tiles through one ordered program.
A step is the A·x work for one chunk of eight inputs (*c* = 0 to 127,
inputs 8\ *c* to 8\ *c* + 7) of the next set: 4 LOAD_A words for each tile,
then the step's ACT words. A row is the B·u work of one row group: 4 LOAD_B
words for each tile, then the row's U words. In batch mode a step and a row
each take 128 lane cycles, so the lane is fully used when every row group
carries one row and one step.

The program of a job, for S sets of R row groups, with the adapter on:

1. Steps 0 to 127 for set 0, then RETURN (the pass before set 0).
2. For each set *s* and row group *g*: the row of (*s*, *g*), then step *g*
   for set *s* + 1 when *s* + 1 < S and *g* < 128.
3. After row group R − 1 of set *s*, when *s* + 1 < S: steps R to 127 for
   set *s* + 1 if R < 128, then RETURN.

On the bus the words of one row group go in this order: the row's LOAD_B
words, the step's LOAD_A words, then the row's U words with the step's ACT
words placed one after each of the last U words (one after each of the last
eight in batch mode, after the last in single-token mode). The tile runs a
step's multiplies in the background of the U words, so the lane stays busy
while its eight-word queue holds U words, and the results do not depend on
this interleaving. The RETURN of a set boundary follows the last step.

The u store holds the u values of the current set, and each row's U words
are read from it. A RETURN replaces them with the next set's, so the first
row of a set is sent after the RETURN that precedes it has written the u
store. LOAD_A and LOAD_B words come from the adapter banks, in program
order. They are the fill stream's adapter words: tile 0's four words, then
tile 1's, up to tile 7's, for each row and step.

The set boundary costs the lane some cycles (the RETURN and the first words
of the next set), which the spare lane cycles of row groups beyond 128
absorb. With R below 129 the next set waits for its A·x pass.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Function
   * - input registers
     - every port; current and next weight block and scale
   * - scale decode
     - combined exponent *ew* + *ea* and NaN flags
   * - product array
     - ``LANES`` lanes of FP4 × FP8, each exact in 23 bits
   * - block sum
     - exact 28-bit sum of the 32 products in a pipelined carry-save tree
   * - alignment
     - shift into the 48-bit window, floor and saturate
   * - accumulator bank
     - eight entries; saturating add, same-entry forward and write in one cycle
   * - adapter lane
     - eight-word queue, one BF16 multiply per cycle, FP32 adder, v accumulators
   * - output conversion
     - *acc* + *v*, saturation and BF16 rounding, one row register

The accumulate loop is the critical path. The entry for the next beat is
read from the bank one cycle early into an operand register. When the next
beat's entry equals the entry being written, the operand register takes
the new sum instead, which is the EX/MEM forwarding comparison of a short
processor pipeline with no interlock. The loop is operand register, 48-bit
adder, saturation, forward multiplexer and operand register, in one cycle.

The adapter lane executes its queue in order. LOAD_A, LOAD_B and ACT words
fill the next A, B and chunk registers, which are double-buffered, and take
no multiplier cycle. A step starts once its eight chunks (one in
single-token mode) are present and runs its 128 multiplies in the order
element *e*, token *t*, rank *r* (cycle 16\ *e* + 2\ *t* + *r*), so each FP32
accumulator is added to once every 16 cycles. In single-token mode only two
accumulators are live, and the lane issues to each at most once per adder
latency, in the same element order. A U word takes four multiplier cycles.
When a row's last U word is done, its *v* moves to the output register's
side once the previous row has left.

Top
---

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Instance
     - Macro
     - Use
   * - u_wgt_ram0, u_wgt_ram1
     - fakeram_256x128
     - weights, ping-pong by row group
   * - u_wsc_ram0, u_wsc_ram1
     - fakeram7_256x32
     - weight scales, ping-pong with the weights (64 words a group)
   * - u_act_ram0, u_act_ram1
     - fakeram7_256x256
     - activations, ping-pong by set
   * - u_asc_ram
     - fakeram7_128x64
     - activation scales; set *s* uses words 64 × (*s* mod 2) + *b*
   * - u_adp_ram0, u_adp_ram1
     - fakeram_256x64
     - adapter words, a 512-word queue in two banks
   * - u_res_ram
     - fakeram_256x128
     - results, one word per output row

Every macro is single-port, sits behind a wrapper ``lra_sram_DEPTHxWIDTH``,
and gives read data one cycle after the address. A bank is in one of three
states: free (the fill may write it), full (its data waits to be read or is
being read) and released again after its last read. Weight and weight-scale
banks are released at their last read, which is cycle 248 of the group in
batch mode and cycle 255 in single-token mode, because block 0 of the next
group is read in the last block window of the group before. An activation
bank is released at the last broadcast read of its set, and the A·x reads
of the next set may start on a block as soon as that block is written. An
adapter bank is released when its last word has been read, or at the end of
the job.

Fill
~~~~

The fill stream enters a two-beat input buffer, so that ``fill_ready``
comes from a register. Each kind has its own holding register, which takes
the next beat of its kind at once and writes its words into the kind's
next bank as cycles are free. The holding registers of the weight scales
and the activation scales have room for two more beats, which wait behind
the beat being written. A weight beat needs two write cycles, a beat of
activation scales or adapter words four, and a beat of weight scales
eight. Bank writes yield to the reads of the sequencer.

Sequencer and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts a row group when its weight and weight-scale banks
are full, eight result words are free in ``u_res_ram``, and, at a set
boundary, the set's activation bank and scales are full and the RETURN
before the set has written the u store. With the adapter on, row group
*g* + 1 starts only once the tiles have taken the last U word of row *g*.

The activation broadcast is 264 bits (256 data and the 8-bit scale). It
reaches the input registers of all eight tiles within five cycles of the
activation read address: address register, SRAM, SRAM output register, one
repeater register for each arm of the spine, tile input register. All
eight tiles see the same word in the same cycle. The weight bus (128 + 8
bits) is shared by the tiles, with a strobe for each tile, and reaches the
tiles through the same number of registers. In single-token mode the 32
activation scales of token 0 are held in a register for the set, loaded
from ``u_asc_ram`` before the set starts, because the broadcast needs a
new scale on every cycle.

Drain
~~~~~

The sequencer reserves eight words of ``u_res_ram`` when it starts a row
group. Each tile's row is written into its word when it leaves the tile,
and the drain sends the words in order and frees each word when the result
stream has taken it. Result back-pressure therefore inserts bubbles between
row groups and never stops a tile in the middle of a row.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.111 ns
     - tiles and all of the top but the ring node
   * - ring_clk
     - 10 ns
     - ring node and shadow registers, asynchronous to core_clk

Each reset has a synchronizer of two flip-flops with asynchronous reset in
its own domain. ASAP7 scan flip-flops have no asynchronous reset, so every
other flip-flop uses the synchronized reset synchronously, or no reset for
datapath registers. The tile registers the synchronized core reset once
more. The handshake outputs ``fill_ready``, ``res_valid`` and
``ring_out_valid`` are gated by the reset port itself.

The ring node observes the core reset through a synchronizer of its own,
asserted asynchronously. While it is asserted the node withdraws a pending
copy request and drops writes. This reset alone, and not the ring reset,
clears the node's synchronizers of the core's busy, bad_kind and copy
acknowledge, so that STATUS shows busy and bad_kind of a running job from
the first read after a ring reset. The minimum core reset of 80 ns covers
that synchronizer and one ``ring_clk`` edge to clear the request, the core's
request synchronizer, the core reset synchronizer, the tile's reset register
and the deepest control pipeline of the top and the tiles. The minimum ring
reset of 40 ns covers the ring reset synchronizer and the core domain's view
of the withdrawn request.

Clock gates are ASAP7 ICG cells behind the wrapper ``lra_clock_gate``, with
``test_mode`` on the test enable. The top gates each tile's clock near the
root of the core clock (eight gates), open while a job runs, and each tile
gates its stage groups locally. The top also gates its own registers, as
the table below lists. A gate's enable is the OR of the load enables of the
registers behind it, and a register whose own enable is narrower keeps it
as a multiplexer under the gate, so every register that had a load enable
loads exactly when it did before. The spine arms' data registers loaded on
every edge and now run on the tiles' enable. They hold the last beat
between jobs, which their sources hold too, and every valid and control bit
of the arms stays on the free clock.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Enable
   * - ``u_adapter.u_slices[0..7].u_gate``
     - the u store, one tile's eight pairs each (2,048 bits)
     - ``ax_valid`` of the tile; each pair keeps its select on the tile's
       return count
   * - ``u_data_gate`` of each holding register (``u_act_hold``,
       ``u_scale_hold`` of the activations and the weights,
       ``u_weight_hold``, ``u_word_hold``), and the two spare gates of each
       scale holding register
     - the holding registers (2,304 bits)
     - a beat taken while empty, or the shift on ``written``, and for the
       spare entries a beat that waits, or the move from the second entry
       to the first
   * - ``u_fill.u_first_gate``, ``u_fill.u_second_gate``
     - the fill buffer's two entries (518 bits)
     - an entry's load from the input, and for the first entry the move
       from the second (``first_from_second``)
   * - ``u_job.u_cfg_gate``
     - the job registers (43 bits)
     - ``take``
   * - ``u_bus_gate``, ``u_block_scales_gate``, ``u_token_scales_gate``,
       ``u_ax_word_gate``, ``u_ax_scale_word_gate`` (activations),
       ``u_bus_gate`` (weights), ``u_queue_word_gate``, ``u_u_word_gate``
       (adapter)
     - the read data registers of the broadcast, the scales, the A·x reads,
       the weight bus and the adapter program (1,008 bits)
     - the valid bit of the read in its last stage
   * - ``u_job_cg_west``, ``u_job_cg_east``
     - the data registers of the two spine arms (800 bits)
     - the tiles' enable: ``job_active``, the synchronized reset and its
       four-cycle stretch

Every local gate's enable also takes the synchronized reset, without a
stretch. The stream output registers, the reset synchronizers, the ring
domain, the SRAM clock pins, the registers that form the enables and every
register that can load while no job runs (fill and bank state, the adapter
credits, the ring copies) stay ungated. At the top the synchronized reset, stretched
by four cycles past its release, is ORed into the enable of every root gate,
so a tile whose clock is gated still sees its reset and its own reset
register. In the tile the registered reset is ORed into every local gate's
enable, with no stretch. A stretch there would hold the gates open in the
first cycles after the release, when the registers behind them must keep
their values and already take the first beats.

The modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns,
``scan_en`` = 1, ``test_mode`` = 1). Scan is full: every flip-flop but the
reset synchronizers is on a chain. Chains are per clock domain, with no
lockup latches. The tile has four chains; the top has eight core chains,
each running through one tile's four chains and a share of the top's core
flip-flops, and one ring chain.
