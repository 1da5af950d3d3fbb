Interface of lra_unit
=====================

This document specifies what can be seen at the ports and registers of
``lra_unit`` and at the ports of its tile ``lra_tile``. The arithmetic that
gives each result is in the Barreleye-LRA specification (sections Number
formats and Arithmetic). A testbench written from these two
documents must be able to check every result bit and every handshake.

Ports of lra_unit
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 900 MHz (1.111 ns).
   * - ``core_rst_n``
     - in
     - core_clk
     - Core reset, active low. See Resets.
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - ring_clk
     - Ring reset, active low. See Resets.
   * - ``fill_valid``
     - in
     - core_clk
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - core_clk
     - The unit takes the offered beat at this edge.
   * - ``fill_kind[2:0]``
     - in
     - core_clk
     - Kind of the beat (table Fill kinds).
   * - ``fill_data[255:0]``
     - in
     - core_clk
     - Beat data.
   * - ``res_valid``
     - out
     - core_clk
     - A result beat is offered.
   * - ``res_ready``
     - in
     - core_clk
     - The receiver takes the result beat at this edge.
   * - ``res_last``
     - out
     - core_clk
     - The beat is the last of the job.
   * - ``res_data[127:0]``
     - out
     - core_clk
     - Eight BF16 results of one output row.
   * - ``ring_in_valid``
     - in
     - ring_clk
     - A ring beat arrives.
   * - ``ring_in_data[31:0]``
     - in
     - ring_clk
     - Ring beat.
   * - ``ring_out_valid``
     - out
     - ring_clk
     - A ring beat leaves.
   * - ``ring_out_data[31:0]``
     - out
     - ring_clk
     - Ring beat.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - both
     - Test mode. Forces every clock gate open. Held at 0 in functional mode.
   * - ``scan_in[8:0]``
     - in
     - both
     - Scan chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 is on
       ``ring_clk``. Core chain k enters tile k and runs through the tile's
       chains 0 to 3 in the RTL, and the top's own flops of the chain follow
       in the layout.
   * - ``scan_out[8:0]``
     - out
     - both
     - Scan chain outputs. Driven low in the RTL and connected when the
       chains are stitched in the layout.

Both streams use the usual valid and ready rule. A beat is transferred on a
rising edge of ``core_clk`` at which valid and ready are both high. Once
valid is high, the sender keeps valid, kind, data and last unchanged until
the transfer. ``fill_ready`` and ``res_valid`` come from registers and never
depend on the inputs of the same cycle, apart from the reset gating
described under Resets.

Job registers and the register ring
-----------------------------------

Ring beats
~~~~~~~~~~

The ring carries one 32-bit beat per ``ring_clk`` cycle and has no flow
control. The unit is one node of the ring, with node number 5.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - type
     - 1 write, 2 read, 3 read response, 0 reserved
   * - 29:24
     - node
     - target node number (response: the node that answers)
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data in a response; 0 in a read

Every beat passes the node with one ``ring_clk`` cycle of latency. A write
or read whose node field is 5 is taken by the node. A taken write leaves
nothing on ``ring_out`` in its cycle. A taken read leaves as a read response
with type 3, node 5, the same address and the register's value. A write
takes effect at its edge, so a read at the next edge returns the new value.
Every other beat (another node, a response or type 0) is forwarded unchanged.
``ring_out_data`` has no meaning while ``ring_out_valid`` is low. Reads of
an address not listed below return 0, and writes to it are ignored.

Registers
~~~~~~~~~

The writable registers are shadow registers in the ring domain. A job
takes its settings from the job registers in the core domain, which are
copied from the shadow registers when the job starts.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x0000
     - [0] start: a write with this bit set requests a job (reads as 0);
       [1] single_token: 0 batch mode, 1 single-token mode;
       [2] adapter: 1 adds B·(A·x) to every result
   * - 0x01
     - SETS
     - RW
     - 0x0001
     - [15:0] number of activation sets S. A value of 0 runs as 1.
   * - 0x02
     - GROUPS
     - RW
     - 0x0001
     - [15:0] number of row groups R per set. A value of 0 runs as 1.
   * - 0x03
     - LSB_EXP
     - RW
     - 0x0000
     - [8:0] window LSB exponent L, two's complement (-256 to 255)
   * - 0x04
     - STATUS
     - R, W1C
     - 0x0000
     - [0] busy: a job runs in the core domain;
       [1] copy_pending: a start has been requested and not yet completed;
       [2] write_dropped: sticky, set when a write is dropped (see below),
       cleared by writing 1 to this bit;
       [3] bad_kind: a fill beat of a reserved kind was taken since the
       current or last job started
   * - 0x05
     - ID
     - R
     - 0x4C52
     - constant

Bits that the table does not list read as 0 and ignore writes.

Busy and bad_kind are read through two-flop synchronizers, so a read shows
them up to three ``ring_clk`` cycles late.

Starting a job
~~~~~~~~~~~~~~

A write of CONTROL with bit 0 set stores bits 2:1 in the shadow register
and raises a copy request to the core domain. The core domain takes the
request when no job runs: it copies CONTROL[2:1], SETS, GROUPS and LSB_EXP
into its job registers, starts the job and acknowledges. The request and
the acknowledge form a four-phase handshake through two-flop synchronizers,
so copy_pending stays set from the start write until the ring side has seen
the acknowledge fall, and the job registers change only between jobs.

A write that reaches the node while copy_pending is set, or while the core
domain is in reset, is dropped: no register changes and write_dropped is
set. This holds for every write, including writes to ID and unlisted
addresses, but one to STATUS (to clear write_dropped), which is never
dropped. The ring cannot be stalled, so the writer must poll STATUS.

A start request that is pending when a job runs is taken when that job
ends. The job ends when its last result beat has been transferred.
STATUS.copy_pending clears within six ``ring_clk`` cycles of the start
write, or of the end of the job that it waits for.

Fill stream
-----------

During a job the fill stream carries every operand of the job, each beat
tagged with its kind. Outside a job ``fill_ready`` is low.

.. list-table:: Fill kinds
   :header-rows: 1

   * - fill_kind
     - Kind
     - Bank word
     - Words per beat
     - Beats per job
   * - 0
     - weights
     - 128 bits, 32 FP4 elements
     - 2
     - 128 per row group, S × R groups
   * - 1
     - weight scales
     - 32 bits, four E8M0
     - 8
     - 8 per row group
   * - 2
     - activations
     - 256 bits, 32 FP8 elements
     - 1
     - 256 per set (batch), 32 per set (single-token)
   * - 3
     - activation scales
     - 64 bits, eight E8M0
     - 4
     - 8 per set
   * - 4
     - adapter words
     - 64 bits, four BF16
     - 4
     - see Adapter words
   * - 5 to 7
     - reserved
     -
     -
     - taken and discarded while the job has beats left to take, and each
       sets STATUS.bad_kind. After a job's last beat such a beat waits for
       the next job, whose bad_kind it sets.

Word *k* of a beat lies in bits [*w*\ (*k* + 1) − 1 : *w*\ *k*] for word width
*w*, and within a word element *j* of width *e* lies in bits
[*e*\ (*j* + 1) − 1 : *e*\ *j*]. The unit writes each kind in address order
from address 0 of its next bank, and takes a further beat of a kind only
once the job still needs it; a beat of a kind that the job has no room for
yet is held off with ``fill_ready`` low.

Weights
   Weight bank word *a* (0 to 255) of a row group is the block that the
   unit reads in position *a*. In batch mode *a* = 8\ *b* + *i* (block *b*
   of tile *i*), in single-token mode *a* = 32\ *i* + *b*. Element *j* of
   the word is weight *W*\ [8\ *g* + *i*][32\ *b* + *j*] of row group *g*.
Weight scales
   Byte *a* mod 4 of weight-scale word ⌊\ *a*/4⌋ is the E8M0 scale of weight
   word *a*.
Activations
   In batch mode word 8\ *b* + *t* holds block *b* of token *t*, element *j*
   being input 32\ *b* + *j*. In single-token mode word *b* holds block *b*
   of token 0.
Activation scales
   Byte *t* of word *b* (0 to 31) is the E8M0 scale of block *b* of token
   *t*. In single-token mode only byte 0 is used and the others are
   ignored.
Adapter words
   Four BF16 values, value *k* in bits [16\ *k* + 15 : 16\ *k*]. The order
   of the words is given in the specification, section Adapter program.

Job beat order
~~~~~~~~~~~~~~

The beats of a job must arrive in the order given below. Any other order
can leave a beat waiting for a bank that only a later beat can free, which
stops the job. In this order the unit runs at full throughput when R is at
least 129 and the fill stream is always valid.

The beats are grouped into a prologue, one slot for each row group of the
job, and a tail after the last row group of each set but the last. Groups
are numbered through the job, *G* = *s*\ R + *g* for row group *g* of set
*s*.

Prologue
   The 8 activation-scale beats of set 0, then the activation beats of set
   0, then, with the adapter on, the adapter words of the pass before set 0
   (1,024 beats).
Slot *G*
   The 128 weight beats of group *G*, with side beats placed one after each
   weight beat of odd number (weight beats 1, 3, 5 and so on, counted from
   0 within the slot) until the side beats of the slot are used up. With
   the adapter off they are placed one after every fourth weight beat
   instead (weight beats 3, 7, 11 and so on), because the weight-scale
   beats then come in a row and each needs eight write cycles. The side
   beats of slot *G*, in this order:

   1. when *g* − 1 is a multiple of 4, *g* ≥ 1 and *s* + 1 < S: the
      activation beats of block (*g* − 1)/4 of set *s* + 1 (8 beats in batch
      mode, 1 beat in single-token mode), if that block is below 32;
   2. when *g* = 1 and *s* + 1 < S: the 8 activation-scale beats of set
      *s* + 1;
   3. with the adapter on: the adapter beats of group *G* (16 when the
      group has an A·x step, else 8), with one weight-scale beat of group
      *G* after every second adapter beat and the weight-scale beats left
      over after them; with the adapter off: the 8 weight-scale beats of
      group *G*.
Tail of set *s*
   After slot (*s*, R − 1), when *s* + 1 < S: the activation-scale beats of
   set *s* + 1 if R = 1, then the activation blocks of set *s* + 1 that no
   slot carried, in block order, then, with the adapter on, the adapter
   words of the steps R to 127 of set *s* + 1 (when R < 128).

Result stream
-------------

Each output row leaves as one beat. Bits [16\ *t* + 15 : 16\ *t*] of
``res_data`` are the BF16 result of token *t*. In single-token mode bits
127:16 are 0. Rows leave in job order: set by set, row group by row group,
and row 8\ *g* + *i* (tile *i*) in tile order within a group. ``res_last``
is high on the last beat of the job only. The receiver may hold
``res_ready`` low for any time, which stops the unit at row-group
boundaries without losing or reordering rows.

A result word is the token's row sum converted to BF16 as section Output
conversion of the specification gives it, and the tile's ``out_data``
carries the same words. A finite row sum that overflows BF16 leaves as the
largest finite value of its sign, so no result word is an infinity. The
words of such rows, and of the NaN rows that an overflow can meet, are:

.. list-table:: Result words of overflowing rows
   :header-rows: 1
   :widths: 44 30 26

   * - Row
     - Word
     - Value
   * - finite sum of token *t* that overflows, batch mode
     - bits [16\ *t* + 15 : 16\ *t*]
     - 0x7F7F, 0xFF7F
   * - finite sum of token 0 that overflows, single-token mode
     - bits 15:0 (bits 127:16 are 0)
     - 0x7F7F, 0xFF7F
   * - overflowing sum of token *t* whose entry or *v* is NaN
     - the token's word
     - 0x7FC0
   * - token *t* in a set for which one of its *u* values overflowed
       (adapter on), any sum
     - the token's word
     - 0x7FC0

The two values of a row are for a positive and a negative sum. A *u* that
overflows leaves the tile on ``ax_data`` as 0x7F80 or 0xFF80.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a reset synchronizer in its own domain. While the clock of a domain
runs, its reset must be asserted and released synchronously to that clock
(by a register in the SoC's reset controller), at most 300 ps after the
edge for ``core_rst_n``. Asynchronous assertion is only allowed with that
clock stopped, as at power-on. The combinational paths from the reset
ports to ``fill_ready``, ``res_valid`` and ``ring_out_valid`` are timed as
ordinary paths.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 80 ns (8 ``ring_clk`` periods, 72 ``core_clk`` cycles), with both
       clocks running
     - ``fill_ready`` and ``res_valid`` fall at once, combinationally. The
       running job is abandoned: all core-domain state, the tiles, the bank
       states and the u store are cleared. Beats taken before the reset are
       lost. The ring node sees the core reset through a synchronizer and
       clears a pending copy request, so the abandoned job is never started
       again. Writes during the core reset are dropped (write_dropped). The
       shadow registers keep their values.
   * - ``ring_rst_n``
     - 40 ns (4 ``ring_clk`` periods)
     - ``ring_out_valid`` falls at once, combinationally. The shadow
       registers return to their reset values and a pending copy request is
       withdrawn. A copy that the core domain has already made stands, and a
       running job goes on. The core can still take a request that it saw
       before the withdrawal crossed its synchronizer. That copy stands too
       and uses the values written before the reset, because the shadow
       registers keep their values for one ``ring_clk`` edge after the
       request is withdrawn. Beats on ``ring_in`` during the reset are
       discarded.

After ``ring_rst_n`` rises the node takes ring beats from the third rising
edge of ``ring_clk`` on. A beat at the first or second edge is discarded.
STATUS shows busy and bad_kind of a running job from the first read that
the node takes, because the ring reset does not clear their synchronizers.
After ``core_rst_n`` rises the core domain accepts a copy request from the
third rising edge of ``core_clk`` on, and a write to the ring node is taken
from the third or fourth rising edge of ``ring_clk``, depending on where the
release falls relative to ``ring_clk``. ``fill_ready`` stays low until a
job starts.

Ports of lra_tile
-----------------

Every input of the tile is registered in the tile, and every output comes
from a register. All signals are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Clock (gated at the top's root gate for this tile).
   * - ``core_rst_n``
     - in
     - Synchronized core reset from the top, active low, sampled
       synchronously. Held low for at least 72 ``core_clk`` cycles, as the
       top's core reset gives it.
   * - ``act_valid``
     - in
     - An activation beat is broadcast.
   * - ``act_en``
     - in
     - This tile takes part in the beat (low for the idle tiles of single-token mode).
   * - ``act_token[2:0]``
     - in
     - Accumulator entry (token) of the beat.
   * - ``act_first``
     - in
     - First block of the row for this token: the entry is loaded, not added to.
   * - ``act_last``
     - in
     - Last block of the row for this token: the entry is complete after this beat.
   * - ``act_swap``
     - in
     - The beat uses the next weight block, which becomes the current one.
   * - ``act_data[255:0]``
     - in
     - 32 FP8 activations of one block of one token.
   * - ``act_scale[7:0]``
     - in
     - E8M0 scale of the activation block.
   * - ``wgt_valid``
     - in
     - Strobe of this tile: the weight bus holds this tile's next block.
   * - ``wgt_data[127:0]``
     - in
     - 32 FP4 weights.
   * - ``wgt_scale[7:0]``
     - in
     - E8M0 scale of the weight block.
   * - ``adp_valid``
     - in
     - An adapter bus word is present.
   * - ``adp_sel``
     - in
     - The word is for this tile (per-tile words LOAD_A and LOAD_B only).
   * - ``adp_op[2:0]``
     - in
     - Operation of the word (table Adapter operations).
   * - ``adp_data[63:0]``
     - in
     - Four BF16 values, or eight FP8 activations.
   * - ``adp_scale[7:0]``
     - in
     - E8M0 scale of an ACT word.
   * - ``adp_credit``
     - out
     - One pulse for each word that leaves the tile's adapter queue.
   * - ``cfg_single``
     - in
     - Job register single_token, static during a job.
   * - ``cfg_adapter``
     - in
     - Job register adapter, static during a job.
   * - ``cfg_lsb_exp[8:0]``
     - in
     - Job register LSB_EXP, static during a job.
   * - ``ax_valid``
     - out
     - A u value pair is returned.
   * - ``ax_data[31:0]``
     - out
     - [15:0] u[2\ *i*][*t*], [31:16] u[2\ *i* + 1][*t*], as BF16, tokens in order.
   * - ``out_valid``
     - out
     - High for one cycle for each completed row.
   * - ``out_data[127:0]``
     - out
     - The row's BF16 results, token *t* in bits [16\ *t* + 15 : 16\ *t*]
       (single-token mode: bits 127:16 are 0).
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains of the tile.

Activation and weight beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat with ``act_valid`` and ``act_en`` high multiplies the current weight
block with the broadcast activation block and adds the block sum, aligned to
the window, into entry ``act_token``. With ``act_swap`` high the beat first
makes the next weight block current. A weight strobe writes the next weight
block. The strobe for a block must come at least one cycle before the beat
that swaps it in, and no later strobe may come before that beat.

With ``LANES`` below 32 a beat takes 32/LANES cycles. The top then holds
``act_valid`` and all ``act_*`` signals for that many cycles, and the tile
counts the parts itself.

Adapter operations
~~~~~~~~~~~~~~~~~~

Adapter words enter an eight-word queue in the tile. The top keeps a credit
count for each tile, starting at 8 after reset, lowers it for each word that
it sends to the tile (broadcast words count for every tile) and raises it
for each ``adp_credit`` pulse. The tile executes the words strictly in
order.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 70

   * - adp_op
     - Name
     - Sent to
     - Action
   * - 1
     - LOAD_A
     - one tile
     - Word *j* (0 to 3) of a step: A values of the next step. Word 0 holds
       A[2\ *i*][8\ *c* .. 8\ *c* + 3], word 1 A[2\ *i*][8\ *c* + 4 .. 8\ *c* + 7],
       word 2 A[2\ *i* + 1][8\ *c* .. 8\ *c* + 3], word 3
       A[2\ *i* + 1][8\ *c* + 4 .. 8\ *c* + 7].
   * - 2
     - LOAD_B
     - one tile
     - Word *j* (0 to 3) of a row: B[row][4\ *j* .. 4\ *j* + 3] of the tile's next row.
   * - 3
     - ACT
     - all
     - Activation chunk of the next step: inputs 8\ *c* to 8\ *c* + 7 of one
       token, with its block scale. A step has 8 ACT words in token order
       (batch) or 1 (single-token).
   * - 4
     - U
     - all
     - Four u values (BF16) for B·u of the next row: word 4\ *t* + *q* holds
       u[4\ *q* .. 4\ *q* + 3][*t*]. A row has 32 U words (batch) or 4
       (single-token).
   * - 5
     - RETURN
     - all
     - When all earlier work is done, send the u accumulators on ``ax_*``
       (8 beats, token order, or 1 in single-token mode) and clear them to +0.
   * - 0, 6, 7
     - reserved
     -
     - Never sent.

The tile's result row for row *r* leaves on ``out_*`` once the row's last
beats have been added and, with the adapter on, once the row's 32 (or 4) U
words have been executed. The top must not send the beats with
``act_last`` of row *r* + 1 until row *r* has left on ``out_*``.
``out_data`` keeps the row from ``out_valid`` until the tile converts its
next row, which starts no earlier than 11 cycles after that row's last beat
reaches the tile, so the top may take the row from ``out_data`` during those
cycles.
