Verification
============

Two self-checking testbenches check the design against the reference model.
``tb/lra_unit_tb.sv`` drives ``lra_unit`` at its ports: the fill stream, the
result stream and the register ring. ``tb/lra_tile_tb.sv`` drives one
``lra_tile`` with the stream that a tile sees inside the unit, so that the
tile's gate-level runs and mutants stay short. Both are written from the
specification and from the interface document, and neither refers to a
signal inside the design. The expected values come from the reference model,
whose case generator (``model/gen_cases.py``) writes the vectors in
``tests/cases``.

Each bench runs from the project root in Verilator (``--binary --timing``)
and in the four-state simulator (see ``tools/``). Two properties of the
architecture are checked by assertions bound into the design, in separate
runs of the same benches (section Assertions). A run is chosen by
plusargs and reads its case with ``$readmemh``. It passes when its last line
is ``BENCH PASS``. At the first mismatch it prints the time, the place and
the expected and received values, then ``BENCH FAIL``, and ends with
``$error``. The clock period is taken from ``+period_ns`` (default 1.111).

Test vectors
------------

Every file begins with a comment line, which ``$readmemh`` skips.

.. list-table:: Unit cases (``tests/cases/unit/NAME``)
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents, one entry per line
   * - config.hex
     - Number of jobs, then seven words per job: SETS, GROUPS, LSB_EXP,
       CONTROL without the start bit, fill beats, result beats, and a
       cycles-per-row-group hint that the bench does not use.
   * - fill.hex
     - Every fill beat of every job in job beat order, as one hex digit of
       ``fill_kind`` followed by 64 digits of ``fill_data``.
   * - result.hex
     - Every result beat in order, as one digit of ``res_last`` followed by
       32 digits of ``res_data``.

.. list-table:: Tile cases (``tests/cases/tile/NAME``)
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents, one entry per line
   * - config.hex
     - Flags (bit 0 single-token, bit 1 adapter), LSB_EXP, rows, adapter
       words, ax beats, tile index.
   * - weights.hex
     - The 32 weight blocks of each row in block order, {scale, data}.
   * - act.hex
     - The tile's activation beats of each row in broadcast order,
       {scale, data}: 256 a row in batch mode, 32 in single-token mode.
   * - adp.hex
     - The tile's adapter words in program order, {op, scale, data}. LOAD
       words are only those addressed to this tile.
   * - out.hex
     - Expected ``out_data`` of each row.
   * - ax.hex
     - Expected ``ax_data`` beats in order.

Unit testbench
--------------

Inputs change at the falling edge of their clock and outputs are sampled
there, so a transfer is decided half a cycle before the rising edge that
makes it. ``ring_clk`` runs at 10 ns with an offset of 2.3 ns to
``core_clk``. The resets are asserted and released 100 ps after a rising
edge of their own clock, inside the 300 ps that the interface allows, and
last exactly their minimum lengths: 40 ns for ``ring_rst_n``, and for
``core_rst_n`` the smallest whole number of core cycles that reaches 80 ns
(72 at 1.111 ns). Power-on holds both resets for 100 ns, and no output is
judged before they are released.

The fill stream offers the beats of fill.hex in order from the start of
the run. Beats of a job that has not started are offered early, so the unit
must refuse them with ``fill_ready`` low. A job is programmed by writing
SETS, GROUPS and LSB_EXP and then CONTROL with the start bit. The bench
polls STATUS until copy_pending clears before it writes again.

The following are checked in every run:

* every result beat and ``res_last`` against result.hex, in order;
* a result beat, once offered, stays unchanged until it is taken;
* ``fill_ready`` and ``res_valid`` stay low when no job runs or is
  requested, and are never unknown after reset;
* when the last result beat of a job is taken, exactly the job's fill beats
  have been taken;
* every ring beat one ``ring_clk`` cycle later: a taken write leaves nothing,
  a taken read leaves a response of type 3, node 5 and the same address,
  and any other beat leaves unchanged;
* ``ring_out_valid`` stays low during a ring reset and for the beats at the
  first two edges after it;
* STATUS is idle at the end of the run, and nothing moves for 200 cycles
  after the last job.

A run fails when no fill or result beat is transferred for 60,000 core
cycles, or when simulated time reaches 5 ms.

.. list-table:: Unit runs
   :header-rows: 1
   :widths: 16 26 40 18

   * - Run
     - Plusargs
     - Stimulus and checks
     - Covers
   * - workload
     - ``+test=workload +case=workload``
     - One batch job of three sets of 129 row groups with the adapter on,
       fill always valid and ``res_ready`` always high. Prints
       ``FIGURE lanes`` and ``FIGURE products_per_cycle`` (below) and the
       times of the first and last result beat, which bound the full-load
       window for power.
     - R4, R7; sustained rate (specification, Operation)
   * - small
     - ``+test=small +case=small``
     - Three jobs: S = 1 with R = 1, S = 2 with R = 6 (the adapter on), and
       S = 1 with R = 64 (the adapter off). The third job runs with
       ``res_ready`` held low until the fill has been idle for 2,000 cycles,
       so that the result memory fills, and then drains.
     - R2, R9
   * - single
     - ``+test=single +case=single``
     - Single-token mode, the adapter on, S = 2, R = 3. Inside each set, the
       first result beat of row group *g* + 1 must be taken at most 256
       cycles after the first result beat of row group *g*. Two more jobs
       hold the directed overflow rows in single-token mode and rows far
       above the overflow limit.
     - R8, R11; specification, Output conversion
   * - extremes
     - ``+test=extremes +case=extremes``
     - Ten batch jobs: maximum products of both signs in every lane, NaN
       activations and scales, accumulator saturation, BF16 overflow and
       flush to zero, LSB_EXP at −256 and +255, block shifts of −257 to
       −283, which must leave nothing in the window, the directed overflow
       rows in batch mode and rows far above the overflow limit.
     - R1; specification, Arithmetic
   * - adapter_fp
     - ``+test=adapter_fp +case=adapter_fp``
     - Adapter values that reach FP32 overflow, flush to zero, infinity,
       NaN, infinity minus infinity and saturation of B·u. FP32 sums that
       cancel to a leading one at each of the 24 positions below the top in
       every tile, and B·u terms with window shifts of −257 to −272. A fifth
       job has zero weights and B·u terms with window shifts of −16 to −1 in
       every tile, where the floor keeps part of the significand product, so
       that each result is v alone.
     - specification, Adapter
   * - pressure
     - ``+test=pressure +case=pressure +seed=1``
     - ``res_ready`` alternates between 200 to 3,000 cycles low and 20 to
       420 cycles high. The fill stream pauses after a beat for 1 to 8
       cycles (one beat in 8) or 100 to 1,000 cycles (one beat in 128), and
       for 600 cycles before the first tail of each job (the next set's
       beats after the last slot of set 0). A batch job of two sets of 5 row
       groups then has the v of row group 4 wait for the activations of its
       A·x step, long after the row sums, and a single-token job of two sets
       of one row group with the adapter off has its set boundary wait for
       the next set's scales.
     - R9; valid and ready rule; job beat order
   * - core_reset
     - ``+test=core_reset +case=reset``
     - After the first result, ``res_ready`` is held low and ``core_rst_n``
       is asserted in a cycle in which a fill transfer is pending and a
       result beat waits. ``fill_ready`` and ``res_valid`` must be low
       50 ps later and at the next edge. During the reset a write of SETS
       must be dropped (write_dropped set, SETS unchanged) and a write of
       STATUS must clear write_dropped. A write of SETS at the second
       ``ring_clk`` edge after the release must still be dropped. The start
       write is then sampled at the fourth edge, must be taken, and the job
       is run again from its first beat.
     - R3, R5, S1, S2
   * - ring_reset
     - ``+test=ring_reset +case=reset``
     - A copy is timed by reading STATUS on every ring cycle. Each ring
       reset is asserted while a beat for another node is on ``ring_out``,
       and ``ring_out_valid`` must be low 50 ps later. A ring reset in the
       middle of the job must leave the job running (busy set, all results
       correct) while the shadow registers return to their reset values. The reset is then swept from the edge before the one that
       samples the start write to the last edge with copy_pending set. At
       each step the job either runs to its end with correct results (copy
       made) or does not start, takes no fill beat and leaves STATUS clear
       (request withdrawn). A start write during the reset must not start
       a job, and a reset at the last step must not cancel it. After every
       release the beats at the first two edges must be discarded and the
       read at the third edge taken.
     - R5; interface, Resets
   * - both_reset
     - ``+test=both_reset +case=reset``
     - Both resets at their minimum lengths, asserted within one ring cycle
       of each other during the adapter pass with a fill transfer pending.
       The registers must read their reset values, and the job is then run
       cleanly.
     - R3, R5, S2
   * - ring
     - ``+test=ring +case=small``
     - Reset values, ID, unlisted addresses, the width of LSB_EXP, writes to
       ID, beats of other nodes, responses and reserved types forwarded
       unchanged, a read in the cycle after a write. A fill beat of a
       reserved kind sets bad_kind, which clears when the next job starts.
       Job 1 is started while job 0 runs: writes during the pending copy
       are dropped and set write_dropped, a write of 0 to STATUS keeps it,
       a write of 1 clears it, and with the last result of job 0 held back
       for 80 ring cycles the copy must stay pending and no beat of job 1
       may be taken. Job 2 is not started, so its beats must stay in the
       stream.
     - R10; interface, Job registers and the register ring
   * - gaps
     - ``+test=gaps +case=single +seed=2``
     - Single-token case with a random ``res_ready`` (half of the cycles)
       and pauses of 1 to 4 cycles after one fill beat in 4.
     - R8; valid and ready rule
   * - long
     - ``+test=long +case=long``
     - One batch job of two sets of 130 row groups with the adapter on,
       so that row groups 128 and 129 of set 0 carry no A·x step. Row groups
       inside a set must leave at most 256 cycles apart, as in single.
     - R2, R7; specification, Adapter program

The throughput figure is taken over whole row groups. A row group holds
8 tiles × 32 blocks × 32 elements × 8 tokens = 65,536 products. The span
runs from the first result beat of the first row group (*t*\ :sub:`first`)
to the first result beat of the last (*t*\ :sub:`last`), so it holds
exactly S × R − 1 row groups and every set boundary:

   P = (S × R − 1) × 65,536 / (*t*\ :sub:`last` − *t*\ :sub:`first`)

The locked goal products_per_lane_cycle is P divided by the lanes and must
reach 8. The bench prints the lanes as a constant (32) and does not read
them from the design.

Tile testbench
--------------

The tile bench follows the tile protocol of the interface document, with
the inputs changed at the falling edge and the reset held for 80 cycles.

* Batch rows are sent as 32 blocks of eight beats (token-minor) with
  ``act_first`` on block 0, ``act_last`` on block 31 and ``act_swap`` on
  token 0. Without gaps the strobe for block *b* + 1 comes with the beat of
  block *b* whose token equals the tile index, as the top's round-robin
  read gives it.
* Single-token rows are 256 beats, of which the tile's own 32 (from beat
  32\ *i*) have ``act_en`` high and ``act_swap`` on every beat. The other
  224 carry random data with ``act_en`` low. Each strobe comes in the cycle
  of the previous swap.
* A strobe never comes before the swap of the block before it, and always
  at least one cycle before its own swap.
* The beats with ``act_last`` of row *r* + 1 are held until the cycle after
  ``out_valid`` of row *r*.
* The adapter words of adp.hex are sent in order against eight credits.
  Each group of four LOAD words is placed in tile order among 28 words with
  ``adp_sel`` low for the other tiles, which take no credit. Broadcast words
  have a random ``adp_sel``.
* While a valid is low its data, flags and selects are random.

Each ``out_valid`` cycle is one row and each ``ax_valid`` cycle one beat,
checked in order against out.hex and ax.hex. A credit pulse that would
raise the count above 8 fails, and all 8 credits must be back at the end.
A run fails when nothing moves for 40,000 cycles.

In batch mode the bench also bounds the adapter lane's schedule. Credits
return in program order, and the first word of a step leaves the queue one
cycle after the step before it is promoted. In a run of steps with no other
word between them (an A·x pass), the credits of the first LOAD_A words of
consecutive steps must therefore come at most 128 cycles apart from the
fourth step on, since a step runs its 128 multiplies on consecutive lane
cycles. The widest interval is printed. It is 128 cycles in tile_batch,
tile_fp and tile_fp_nan, and in the runs of the first two with gaps.
Single-token steps are not bounded, because the interface gives no number
for the adder latency that paces them.

.. list-table:: Tile runs
   :header-rows: 1
   :widths: 22 48 30

   * - Plusargs
     - Case
     - Covers
   * - ``+case=tile_batch``
     - Six batch rows with the adapter on: a full A·x pass ending in RETURN,
       then U words for every row.
     - batch protocol, adapter program
   * - ``+case=tile_single``
     - Four single-token rows with the adapter on and a RETURN.
     - R11
   * - ``+case=tile_pairs``
     - All 16 × 256 FP4 × FP8 code pairs in one lane position and in every
       lane, and maximum products of both signs.
     - R1
   * - ``+case=tile_window``
     - Saturation, NaN, LSB_EXP extremes, BF16 overflow and flush to zero.
     - specification, Alignment and Output conversion
   * - ``+case=tile_fp``
     - FP32 and B·u corner cases with the adapter on.
     - specification, Adapter
   * - ``+case=tile_batch +gaps=1 +seed=3``
     - tile_batch with a random idle cycle before one beat in four, random
       strobe times inside the allowed window, and random idle cycles on
       the adapter bus.
     - strobe, swap, act_last and credit rules
   * - ``+case=tile_single +gaps=1 +seed=4``
     - tile_single with the same random gaps, so that strobes and swaps of
       single-token rows also come apart.
     - strobe and swap rules, R11
   * - ``+case=tile_fp +gaps=1 +seed=5``
     - tile_fp with the same random gaps, with the credits run down.
     - credit rule, specification, Adapter
   * - ``+case=tile_fp_nan``
     - NaN, infinite and subnormal B values in the tile's rows, a NaN A value
       in one of its ranks, finite A and B values whose exponent field is one
       bit away from 0xFF, and FP32 sums whose rounding rests on one sticky
       bit.
     - specification, Adapter
   * - ``+case=tile_round``
     - Ties to even, ties to odd and ties plus one LSB at every leading-one
       position of the 48-bit sum, and activation scales at and above
       264 + L.
     - specification, Alignment and Output conversion
   * - ``+case=tile_high``
     - LSB_EXP = 255 with shifts from −519 to −11, among them −283 to −257,
       and rows far above the overflow limit.
     - specification, Alignment and Output conversion
   * - ``+case=tile_overflow``
     - The directed overflow rows in single-token mode, in two sets, the
       second with an overflowing *u* in every row.
     - specification, Output conversion

Assertions
----------

Two properties that the architecture fixes are checked by concurrent
assertions that ``tb/lra_unit_props.sv`` and ``tb/lra_tile_props.sv`` bind
into the design. The sign-off command's bench may not reach inside the
design, and its gate-level runs would not find these signals, so the bound
files are not in the bench's file list. ``make check-assertions`` (part of
``make test``) runs every plusargs entry of both benches once more with
them, in Verilator and in the four-state simulator, and fails on any failed
assertion. The tile's file binds into every ``lra_tile``, so the unit runs
check it in all eight tiles.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Assertion
     - Property
     - Cycles
   * - ``activation_broadcast``, bound into ``lra_unit``
     - The word of every broadcast read of ``u_act_ram0`` or ``u_act_ram1``
       is in the input registers of all eight tiles (``act_data_q``, with
       ``act_valid_q`` high) in the same cycle.
     - The read address is on the bank's pins in cycle *c*, and the word is
       in the tiles' registers in cycle *c* + 4. The sequencer's address
       enters the address register in cycle *c* − 1, so the broadcast takes
       exactly the five cycles that the architecture allows.
   * - ``same_entry_updates``, bound into ``lra_tile``
     - In single-token mode, two beats of one accumulator entry with no gap
       between them update the entry 32/LANES cycles apart, one update for
       each beat.
     - The last part of a beat in the input registers in cycle *c* is
       added and written in cycle *c* + 4, after the product, block-sum and
       operand stages. The next beat's last part follows 32/LANES cycles
       later and takes the sum through the forward path.

The project's own files in ``tests/props/`` bind more into ``lra_unit``:
``lra_unit_gate_props.sv`` for the local clock gates of the top, whose
enables take the synchronized reset without a stretch,
``lra_unit_status_props.sv`` for the ring node's view of the core, and
``lra_unit_spacing_props.sv`` for the row-group rate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Assertion
     - Property
   * - ``job_registers_on_take``
     - The job registers change only in the cycle after a copy request is
       taken.
   * - ``sequencer_starts_on_job``
     - The sequencer's ``all_started`` falls only in the cycle after
       ``job_start``.
   * - ``busy_in_status``, ``bad_kind_in_status``
     - A STATUS read response shows busy equal to the core's job-active
       value, and bad_kind equal to the fill's, whenever that value has
       been steady for the three ``ring_clk`` cycles before the read.
   * - ``busy_offered``, ``bad_kind_offered``, ``acknowledge_offered``
     - At every edge at which the node takes beats, the node's synchronized
       busy, bad_kind and copy acknowledge equal the core's values whenever
       these have been steady for three ``ring_clk`` cycles. The bench
       reads STATUS only some edges after a ring reset, so these check what
       a read at any edge would return.
   * - ``group_spacing``
     - In a batch job with R of at least 129, the first result beats of
       consecutive row groups leave exactly 256 core cycles apart, set
       boundaries included, while neither stream has stalled in the job (a
       cycle with ``fill_ready`` high and no valid beat of a listed kind, or
       ``res_valid`` high with ``res_ready`` low).

``make check-assertions-tile16`` runs every plusargs entry of the tile bench
once more with the tile built at 16 lanes, the smallest width that the
requirements accept. The bench is locked at 32 lanes, so each run writes a
copy whose ``LANES`` constant is 16 and whose tile takes it as a parameter,
and stops if either line to change is not in the bench exactly once. The
bench then holds each beat for two cycles, and ``same_entry_updates`` is
bound with 32/LANES parts.

Each assertion has a fault in ``tests/faults/`` that keeps every result
correct, so that the sign-off bench passes with it, and only the assertion
catches it. All are ``[[fault]]`` entries of the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Fault
     - Change
     - Runs that fail, and the message
   * - ``broadcast_extra_stage.patch``
     - One more broadcast register in front of tile 5, on the activation
       and weight buses.
     - All 24 runs of ``make check-assertions-unit`` (each of the 12 runs
       in both simulators), while all 12 benches still end in ``BENCH
       PASS``: "activation broadcast: the word read from the activation
       bank is not in the operand registers of all eight tiles 4 cycles
       after its read address".
   * - ``accumulator_stall.patch``
     - An interlock replaces the forward. A beat whose entry is being
       written waits one cycle and reads the bank.
     - ``case=tile_single`` and ``case=tile_single,gaps=1,seed=4`` of
       ``make check-assertions-tile``, and ``test=single,case=single`` and
       ``test=gaps,case=single,seed=2`` of ``make check-assertions-unit``,
       in both simulators: "accumulator: two single-token beats of one
       entry on consecutive cycles did not update it on consecutive
       cycles".
   * - ``local_gate_stretch.patch``
     - The job registers' gate and a new gate on the sequencer's next-group
       registers take the stretched reset of the root gates.
     - Every run of ``make check-assertions-unit`` with a job, while the
       bench passes: "clock gates: the sequencer started groups without a
       job start".

Three more faults plant wrong clock gating that the bench itself must catch
(design review R13 and R14): a root gate on the sequencer enabled by its
own busy signal (``sequencer_busy_gate.patch``, every run hangs), the
adapter credits behind a gate that closes with the last U word
(``credit_busy_gate.patch``, job 1 of ``test=small`` hangs), and the u
store's slice gates with the per-pair select removed
(``u_store_slice_no_select.patch``, the workload misses at result beat 0).

Overflow
--------

The directed overflow rows (reference model, Overflow rows) are run with
sums of both signs. *E* is the biased exponent of the specification,
section Output conversion.

.. list-table:: Directed overflow rows
   :header-rows: 1
   :widths: 55 45

   * - Row
     - Result
   * - *E* = 254 after rounding, no carry
     - the normal value of *E* = 254
   * - *E* = 254 before rounding, with the carry into 255
     - 0x7F7F, 0xFF7F
   * - *E* = 255 exactly
     - 0x7F7F, 0xFF7F
   * - *E* far above 255 through a large L
     - 0x7F7F, 0xFF7F
   * - the saturated 48-bit sum (2^47 − 1 and −2^47) with *E* of 255 or
       more
     - 0x7F7F, 0xFF7F
   * - a NaN entry with an overflowing sum
     - 0x7FC0
   * - a token whose *u* overflows (adapter on)
     - ``ax_data`` 0x7F80 or 0xFF80, the token's results 0x7FC0

The tile's run ``tile_overflow`` (single-token mode, L = 100, tile 6) holds
24 directed rows in its first set, among them *E* = 253 with a carry that
stays finite, the sum of the row and *v* tying, carrying, saturating and
cancelling, and a zero and an ordinary row for control. Its second set
repeats the rows with a *u* that rounds to an infinity, so that every row
is NaN. The unit bench already has 12 runs, the most that sign-off takes,
so its overflow rows are jobs of ``extremes`` (batch mode, jobs 8 and 9)
and ``single`` (single-token mode, jobs 1 and 2). The batch rows at the
254/255 boundary and the saturated sum are reached at the unit level,
and ``tile_high`` holds batch rows far above the limit.

Both sign-off configurations have a ``[[fault]]`` that reverses the rule
(``tests/faults/overflow_infinity.patch``), so that the overflow arm gives
an infinity again. It must fail ``tile_overflow`` at the tile and
``extremes`` at the unit. ``make check-overflow-fault`` runs the tile's
sign-off faults, this one among them.

Spare cells
-----------

The spare cells (Physical design, Spare cells) are not in the RTL, and the
benches do not see them. ``make check-spares-tile`` and ``make
check-spares-unit`` run the spare report (``scripts/spare_report``) on the
final DEF of each level against the record that the spare stage wrote.
``make check-spares-fault`` runs it on a copy of the tile's final DEF
without cluster ``c03``, where the report must fail and name the cluster as
incomplete, its 14 spares as missing and the reach as over. All three run
in ``make checks`` in ``make signoff``.

The spare flops sit on the scan chains, so the scan shift check of each
level (``make check-scan-tile``, ``make check-scan-unit``) shifts through
them with the chain lengths that the stitch recorded, the spare flops
included.

In functional mode the spare gates are shut, so the spare flops get no
clock edge. The flat clock check (``scripts/clock_flat``) leaves registers
without a clock edge out of insertion and skew only where they match
``CLOCK_GATED_OFF`` (``*spare_c*_sdfh``) and fails on any other. Run on the
tile with a pattern that matches nothing, it stopped at
``spare_c00_sdfh/CLK``.

Up to release 1.5 sign-off's ``constrained`` check read the scan inputs
that follow the spare flops as timed in no mode, because its timer held a
spare gate whose functional enable was tied low as a constant clock in
shift as well, where ``test_mode`` opened the gate; that item stood on the
pending list with a ``tool:`` reason. Since the closure of release 1.5 the
spare gate's functional enable is on ``test_mode`` like its test enable,
and sign-off times the spare flops in shift: ``constrained`` passes at both
levels, in the timing group on the tile's routed layout, in the early run
of its placement (which is back in CI) and in the whole sign-off of both
levels (run record of the closure). The flow times these hops with
``test_mode`` free and repairs their hold, and the scan shift check shifts
through them.

Sign-off's equivalence check compares the layout with the synthesis
netlist to which the spare stage's cells are added (Physical design, Spare
cells), since a spare flop held behind its shut gate has no partner in
synthesis. The check against the RTL leaves the spare flops to its random
runs.

Not covered here
----------------

The scan shift through every chain and the four-state reset simulation are
separate scripts. The unit bench and the layouts are at 32 lanes, and the
tile runs at 16 lanes only in ``make check-assertions-tile16``.

Some changes to the design show only in timing that the specification
leaves free, in power, or in a register that nothing reads in the cycle
concerned, and no run of the unit bench can catch them:

* A credit count for a tile that stops at two instead of zero behaves as
  a queue of six words. The lane still keeps up, and the workload gives
  the same products_per_cycle.
* The root clock gates pass the tiles' clocks for four cycles after the
  core reset is released. With a shorter stretch, or none, a gated tile
  keeps its own reset register low until the first edge of the next job,
  which acts as one more reset edge. The job's first beat or adapter word
  reaches the tile many cycles later.
* The adapter lane's clock gate is held open while a sum is in the second
  stage of the FP32 adder. Without that term a sum would be lost only when
  an A·x multiply follows no other A·x multiply and is followed by five
  cycles without any multiply, an interleaving of U words and steps that
  none of the runs produce.
* A clock gate that receives the inverted clock loads its register on the
  falling edge, half a cycle early, with the same value. Only static timing
  shows it where the register is not read in its load cycle.
* A tile takes a beat only when ``act_valid`` and ``act_en`` are both high,
  and the top drives ``act_en`` low in every cycle without a broadcast, so
  ``act_valid`` on its own has no effect at the tile.

Known weaknesses
----------------

The mutant draws of the sign-off command leave these survivors. None was
removed by a change of the design.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor
     - Why no run catches it
   * - adapter credit update, bit 1 inverted (top, default draw)
     - The count then stops at 2, so the tile queue acts as six words deep.
       Nothing is over-issued and the workload keeps 256.58 products per
       cycle.
   * - reset stretch of the root clock gates shortened from four to two
       cycles (top, default draw), or removed by a load value of 0 (top,
       seed 2)
     - A gated tile then sees the release at the first edge of the next
       job, one more reset edge, long before its first beat or adapter
       word.
   * - lane clock-gate enable without its last adder stage (tile 1, top's
       default draw)
     - A sum is lost only when an A·x multiply follows no other and five
       idle lane cycles follow it, which no run produces. The interface
       leaves lane timing free.
   * - queue clock-gate hold term stuck at 0 (tile, default draw)
     - It stops a data register loading during reset. The register is always
       written before it is read.
   * - clock of the gate of a tile's chunk word 1 inverted (tile 7, top's
       seed 2)
     - The chunk word loads half a cycle early with the same value. It is
       read only when a step is promoted, and an ACT word leaves the queue
       only while no step waits for promotion, so it is never read in its
       load cycle.
   * - west arm's broadcast valid stuck at 1 (top, seed 2)
     - Tiles 0, 1, 4 and 5 see ``act_valid`` high, but ``act_en`` is low in
       every cycle without a broadcast, and a beat needs both.

These mutants of the same draws are caught, by the run named: bit 11 of
the next-set counter, which lets a set's scales load before they are
filled (pressure), an off-by-one in a tile's B·u right shift (adapter_fp),
the ring node's view of the core reset ending one ``ring_clk`` edge early
(core_reset), a tile output that does not wait for v (pressure), and the
tile's step-issue stall stuck on (tile_batch, by the lane-schedule check).

.. list-table:: Mutants and coverage of the RTL runs
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - Run
   * - top, default draw
     - 28 of 30 (bar 26), control 19 of 20 (bar 14)
     - ``signoff run signoff/lra_unit.toml --only mutants`` on the release
       1.3 RTL
   * - top, seed 2
     - 28 of 30, control 19 of 20
     - the same with ``--seed 2`` on the release 1.2 RTL; not rerun
   * - tile, default draw
     - 30 of 30, control 19 of 20
     - ``signoff run signoff/lra_tile.toml --only mutants``
   * - top coverage
     - lines 100 % (1,193), branches 99.5 % (545 of 548). Not reached: the
       zero-to-one substitutions of the job registers' set and group
       counts, and their hold arm, which their gate now never clocks
     - ``signoff run signoff/lra_unit.toml --only coverage``
   * - tile coverage
     - lines 100 % (424), branches 100 % (176)
     - ``signoff run signoff/lra_tile.toml --only coverage``
   * - bench time on the RTL
     - top 30.2 s for 836 µs of simulated time, on a shared machine; tile
       1.6 s (limit 40 s each)
     - ``--only bench``, figure rtl_simulation_s
