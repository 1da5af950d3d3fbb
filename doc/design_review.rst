Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Rows S1 to S3 come from a second review of the plan,
held against the specification as it then stood. Rows R13 to R17 come from
the review of the plan's clock gates for the top's own registers (release
1.3), each with the planted fault that must fail. Rows R18 to R22 come from
the review of the functional ECO of release 1.4, which carries the
saturating output conversion into the layouts of release 1.3, and their
runs are those of release 1.4 (commit 5372117). Rows R23 to R25 come from
the review of the next full layout with spare cells (release 1.5), and rows
R26 to R28 from the review of the closure of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Weight ±6 times activation ±448 is 2,752,512 units of 2^−10, past the
       22-bit signed range, so a 22-bit product wraps and every block that
       holds it is wrong.
     - serious
     - Products are 23-bit signed. The 28-bit block sum holds 32 of them
       (88,080,384 < 2^27).
     - unit run ``extremes`` and tile run ``tile_pairs`` (every FP4 × FP8
       code pair in every lane, and maximum products of both signs)
   * - R2
     - The A·x pass before the first set needs all of A (4,096 words) with
       no row group running, but adapter banks that swap every four row
       groups hold the fill off and the job hangs. R below 128 hangs the
       same way after the last row group.
     - serious
     - Adapter words arrive in the lane's order and a bank is released at
       its last read, whatever the number of row groups.
     - unit run ``small`` (S = 1 with R = 1, S = 2 with R = 6, R = 64), each
       with a watchdog
   * - R3
     - With the root clock gates closed, no tile flip-flop sees an edge
       while the synchronous reset is asserted, so a tile keeps stale valid
       bits into the next job.
     - serious
     - The synchronized reset, stretched past its release, is ORed into
       every clock-gate enable at both levels. The minimum reset length
       covers the synchronizer, the tile's reset register and the deepest
       control pipeline.
     - four-state reset simulation; gate-level bench runs from random
       starts; unit run ``core_reset``
   * - R4
     - Block 0 of a group is read in the last block window of the group
       before, so a weight bank released only at cycle 256 cannot take its
       256 writes and every group stalls eight cycles. Slow fill kinds held
       at the input also cost the weight path about 100 cycles a group.
     - serious
     - Weight and weight-scale banks are released at their last read, each
       slow kind has its own holding register, and the job beat order
       interleaves the slow kinds with the weight beats.
     - unit run ``workload`` and the goal products_per_lane_cycle ≥ 8
   * - R5
     - fill_valid and fill_ready are high at edge *k* and core_rst_n falls
       before edge *k* + 1. A registered fill_ready resets only at edge
       *k* + 1, so the router completes a transfer on the edge that resets
       the fill logic and the beat is lost. fill_ready is also undefined
       before the first edge after power-on.
     - serious
     - fill_ready, res_valid and ring_out_valid are gated by the reset port.
     - unit runs ``core_reset``, ``ring_reset``, ``both_reset``; four-state
       reset simulation
   * - R6
     - The result macro (16.72 × 84 um) has no site: with the activation and
       weight macros centred in the column, only 44.5 um remain above and
       below them.
     - serious
     - The column holds two 84-um bands, activation and weight macros in the
       north band, the other macros with the fill and drain logic in the
       south band.
     - top floorplan script, the floorplan check in CI, global route with no
       overflow
   * - R7
     - At R = 128 the adapter lane has no slack, and each set boundary costs
       it cycles, so from the third set on throughput drops. A two-set
       workload cannot show it.
     - minor
     - Full throughput needs R of at least 129, block 0 of the next set comes
       first after each set boundary, and the sustained workload runs three
       sets.
     - unit run ``workload`` (S = 3, R = 129)
   * - R8
     - In single-token mode u_asc_ram is read on every cycle, leaving no
       cycle for the next set's scale writes or A·x reads, so a scale beat at
       the head of the fill stream blocks the weights behind it.
     - minor
     - Token 0's 32 scales are held in a register for the set.
     - unit runs ``single`` and ``gaps``
   * - R9
     - With 248 result words unread and res_ready low, a group starts with
       eight words free while the previous group's eight words are still in
       the pipeline, so results overwrite unread words or stop a tile in
       mid-row.
     - minor
     - Eight words are reserved when a group starts and freed when the
       drain sends them.
     - unit run ``pressure``
   * - R10
     - The ring cannot be stalled, so a shadow write while a copy is pending
       lands in this job or the next, depending on timing.
     - minor
     - Such a write is dropped and sets the sticky bit write_dropped.
     - unit run ``ring``
   * - R11
     - In single-token mode only two u accumulators are live, so an FP32
       adder deeper than two stages cannot take an add every other cycle.
     - minor
     - A·x issues to each accumulator at most once per adder latency, in the
       model's order.
     - unit run ``single``, tile run ``tile_single``
   * - R12
     - The area estimates were low: the ten macros are 12,267 um², the top's
       named registers alone are about 3,360 scan flip-flops, and the tile is
       2,750 to 3,000 um².
     - minor
     - Outlines are derived from the first synthesis's areas.
     - first synthesis area report and the floorplan derivation in the
       physical design document
   * - R13
     - Root gates enabled by a job-busy signal miss the load of ``job_start``,
       so group 0 never starts, and, closed at the drain, they drop the
       adapter credits that tiles return after the last U word, so a later
       job hangs.
     - serious
     - Root gates use ``job_active``, which is high in the ``job_start``
       cycle, ORed with the stretched reset. A register that can load while
       ``job_active`` is low (fill writes, bank states, the adapter credits,
       ring copies) stays ungated unless its own condition is on its gate.
     - faults ``sequencer_busy_gate`` (every bench run hangs at result
       beat 0) and ``credit_busy_gate`` (job 1 of unit run ``small`` hangs)
       in sign-off's fault check
   * - R14
     - A gate per u-store slice with the hold multiplexer removed makes every
       token read the u of token 7.
     - serious
     - A gate's enable is the OR of its registers' load enables (``ax_valid``
       of the slice's tile), and each pair keeps its select on the tile's
       return count.
     - fault ``u_store_slice_no_select`` (unit run ``workload`` misses at
       result beat 0); register-by-register equivalence with release 1.2
       (``make equivalence-release-unit``)
   * - R15
     - The stretched reset on a local gate lets the job registers copy the
       ring's shadows with no request and the sequencer run its start branch
       in the four cycles after release.
     - serious
     - Local gates take the unstretched synchronized reset only, as the
       tile's gates do.
     - fault ``local_gate_stretch``, caught by the bound assertions of
       ``make check-assertions-unit`` (the sequencer starting without
       ``job_start``). The sign-off bench does not see it, since the next job
       start reloads every register that it disturbs.
   * - R16
     - The SRAM clock step can hang a macro's clock behind a local gate (for
       example ``u_wsc_ram0`` behind the weight-scale holding gate), so its
       reads miss edges.
     - serious
     - SRAM clocks hang only on nets that no gate drives, and the clock-tree
       stage stops if a macro's clock pin is reached through anything but
       buffers and inverters.
     - ``make check-sram-clock-fault``: the check passes on the clock-tree
       database and stops once ``u_wsc_ram0`` is moved behind the gate
   * - R17
     - The holding registers' gate enabled by accepted beats alone misses the
       shift on ``written`` and the move from the second fill entry, so a
       bank takes the same word twice.
     - minor
     - The enable of a holding register's gate includes the shift on
       ``written`` and, for the fill buffer's first entry,
       ``first_from_second``.
     - register-by-register equivalence with release 1.2 (a copy with the
       first entry's gate without ``first_from_second`` fails on its 259
       registers)
   * - R18
     - The check that the rebuilt base equals release 1.3 compared each GDS
       by checksum. The GDS writer stamps the time into the file, so two
       rebuilds of an unchanged tile differ and the ECO stage stops on every
       run. The checkout also held no reference checksums of release 1.3.
     - serious
     - Netlists and DEFs are compared by checksum, and each GDS by a digest
       of its layout (cells, their sorted shapes and instances), which does
       not see the time stamp or the order of the file. A layout XOR
       against a release GDS runs where one is at hand. The reference
       values come from a clean rebuild of commit 45145c4 and are committed
       with the script that made them.
     - ``make check-base-identity`` in the clean ``make signoff``, and
       ``make check-base-identity-fault``, which must stop on a base with
       one cell moved
   * - R19
     - The locked testbenches take each case by name from ``tests/cases``,
       which stays at release 1.3. An ECO bench run then reads the old
       expectations (``tile_high`` expects 24 words of 0x7F80 and 0xFF80)
       and fails, and the ECO's own cases are never read. The unit bench
       already has 12 runs, the most that sign-off takes, so no overflow
       run can be added to it.
     - serious
     - The ECO's runs reach its generated cases by a relative ``+case``
       path, and the changed model generates every case again. The unit's
       overflow jobs go into the ECO's copies of ``extremes`` and
       ``single``.
     - the ECO's bench runs at both levels; the ``[[fault]]`` that reverses
       the change fails an overflow case at each level
   * - R20
     - Flat skew is 97.1 ps against its limit of 100 ps. An incremental
       route beside the tile's clock trunk can move clock wires, since the
       router moves neighbouring wires and trunks whether they are FIXED or
       dont_touch, and 3 ps more at the tile's registers breaks flat skew.
       Both ECO sign-offs would still pass, because the frozen clock-tree
       check compares cells and sinks but not wires, and the top's tree
       cannot be balanced again.
     - serious
     - The ECO routes only the changed nets and holds every other net, the
       clock nets included, as special wires. The flow stops before the top
       when the ECO tile's clock latency differs from that of release 1.3
       by more than 1 ps at any corner.
     - the latency comparison in the tile's ECO stage (within 1 ps at SS,
       TT and FF); the flat clock check of ``make satfinite-checks`` on the ECO
       layouts
   * - R21
     - The frozen check started from the base's final database, which the
       layout tool writes in a form that the sign-off timer cannot read, so
       the check could not run.
     - minor
     - The frozen check starts from the base's final DEF.
     - the frozen check of both ECO sign-offs, started from the base's
       final DEF
   * - R22
     - Copying the fan-in cones of all 128 row register inputs also
       replaces the 96 shift paths that do not change (only bits 127:112
       and 15:0 load the result) and drops their hold buffers. The plan had
       no repair after placement, while the tile's hold at FF is met by only
       13.8 ps in release 1.3.
     - minor
     - The patch is the smallest that equivalence proves (a few gates, at
       most the cones of the 16 result bits), followed by one round of
       setup, hold and slew repair limited to the new cells and their nets.
     - the frozen figures of the ECO sign-offs (cells added, removed and
       moved); the sign-off timing of the ECO tile
   * - R23
     - Spares marked dont_touch at their stage stop the flow. The scan
       stitch disconnects and reconnects the scan input of every SDFH, and
       the layout database refuses to disconnect a pin of a dont_touch
       instance, so the stitch, or the leaf-order reorder of the tile's
       clock-tree stage if the spares were stitched apart, stops at the
       first spare flop. The top's clock-tree stage lifts dont_touch from
       every sink of its first tree and restores it on the eight tile gates
       only, so the spare gate would go through repair unprotected, and a
       separate stitch leaves the spare flops out of the chain lengths that
       the scan shift check reads.
     - serious
     - The spares are placed FIXED at their stage and marked dont_touch only
       around the steps that could remove, resize or move them: the repair
       of the placement stage, and from the clock-tree stage's repair on.
       No mark spans the stitch, the leaf-order reorder or the tree
       builder, and every spare is marked again after the reorder. The
       stitch takes the spare flops into the chains by place, so its record
       counts them. The spare report compares each spare's cell and place
       on the final DEF with the spare stage's record.
     - the tile's clock-tree stage with spares and the scan shift check
       with the spare flops on the chains (``make check-scan-tile``, ``make
       check-scan-unit``) in the release 1.5 clean run (make signoff
       --record); ``make check-spares-fault``, which must fail on a layout
       with one cluster removed
   * - R24
     - The spare count left out the ring's cluster, the spare gates and
       their ties, and a leaf buffer for each spare flop, which stand 29 to
       40 um apart while the tree builder groups sinks within 25 um. That
       is about 1,600 cells against the 722 left under 237,000 placed cells
       flat, and the ceiling rested on a hold aim that no layout had tried.
     - minor
     - The count is about 1,700 spare cells. The top's hold recovery runs
       first, as a run of its own with a census, before the spares are
       added. A miss after three well-founded attempts is listed as
       pending, and the spare mix and grid are not cut to meet it.
     - the census of the hold-recovery run and of the final layouts in the
       release 1.5 clean run (make signoff --record); the flat cell figure
       in the README
   * - R25
     - About 40 clusters on a plain 40-um lattice cannot give the top a
       reach of 40 um. With two rows in the 92.88-um spine the columns must
       stand at most 33.6 um apart (19 columns), the north-band channels
       beside the column's macros reach 82 um above the spine's upper row
       and the fill and drain logic 81 um below its lower row, and no
       column of such a lattice falls in a channel.
     - minor
     - The top's reach is 40 um. Two rows of clusters along the spine with
       the column pitch derived from the reach, one cluster on
       ``ring_clk`` in the ring node's region, and clusters added where the
       free row area is still out of reach, each judged where its
       footprint lands (Physical design, Spare cells).
     - the spare report's reach on the final top (``make
       check-spares-unit``) in the release 1.5 clean run (make signoff
       --record)
   * - R26
     - Balancing the tile's adapter branches moves the tile's mean clock
       insertion by some delta, and flat timing's reference (about 89% tile
       registers) moves by about 0.89 delta, while the top's trunk balance
       uses a constant tile insertion (150 ps) and lead (34 ps), and the
       stream outputs' 48 ps offset and the tune's -14 ps hold aim were set
       on the release 1.5 layout. A delta of 1.2 ps at FF takes the
       results' flat hold (+1.0 ps at ``res_last``) below zero; the
       ``act_*`` tile inputs lose delta from their 9.7 ps.
     - serious
     - The top takes the tile's insertion from the new tile's views; the
       trunk lead, stream offsets and hold aim are derived again from flat
       timing of the first routed top with the new tile; the tile inputs'
       hold budgets are checked against the new launch. As built, the
       stream tune reads hold against flat timing's reference computed
       from the views, with the lag that flat timing showed (Physical
       design, Top, Clock tree).
     - flat timing and the flat clock check (``make check-flat-timing``,
       ``make check-clock-flat``) in the closure's clean run (make signoff
       --record), with the tile's insertion before and after and the tile
       inputs' margins in the run record of the closure
   * - R27
     - ``core_rst_n`` to ``res_valid``, func, FF: flat timing needs 8 ps of
       hold uncertainty plus about 39 ps of the reference pin's
       early-to-late spread, and the path has about 38 ps. A minimum delay
       without ``-ignore_clock_latency`` holds nothing, and one referenced
       as flat timing references it cancels the spread and asks for 8 ps,
       so the flow reads clean while flat timing stays at -9.7 ps.
     - serious
     - ``set_min_delay -ignore_clock_latency`` of the requirement plus
       10 ps (about 57 ps), derived in the physical design notes and derived
       again when the reference moves. As built, that form held nothing
       either, since the flow's timer counts the reference's arrival into
       the input's external delay; the route stage pads the path by
       measurement to the requirement plus 5 ps (Physical design, Reset
       timing).
     - flat timing at FF, func, on ``res_valid`` and ``fill_ready`` from
       ``core_rst_n`` (``make check-flat-timing``) and the stream report of
       the final top; setup of the path and recovery in sign-off, in the
       closure's clean run
   * - R28
     - The fallback form (spare flops on ungated leaves) gives 119 flops at
       about 1.1 uW each, about 0.13 mW, over its 0.1 mW aim, and the top's
       spare flops clock in idle, so the README's row on the spares' clock
       power would fail.
     - minor
     - Aim 0.15 mW at full load and in idle for that form, and the row
       restated. The fallback form was not needed: with the spare gate's
       enable on ``test_mode`` sign-off times the spare flops in shift.
     - power reports, had that form been taken; not run, since the gate
       form stands
   * - S1
     - core_rst_n falls alone while the router and the L2 side keep running.
       The gates drop fill_ready and res_valid at any phase of the clock, so
       the change can reach a neighbour's flip-flops inside their setup and
       hold window and leave the router's pointers disagreeing. Static timing
       does not time an asynchronous reset.
     - serious
     - Each reset must be asserted and released synchronously to its clock
       while that clock runs (core_rst_n at most 300 ps after the edge), and
       the paths from the reset ports through the gates are timed as
       ordinary paths. Asynchronous assertion remains for power-on.
     - the constraints give the reset ports input delays, so sign-off times
       the gate paths; unit run ``core_reset``
   * - S2
     - A core reset of 20 ns clears the acknowledge before the ring side can
       drop its request, so after the reset the core sees the request still
       high and starts the abandoned job again, which then consumes the next
       job's fill beats.
     - serious
     - The ring node sees the core reset through a synchronizer and
       withdraws a pending request. The minimum core reset is 80 ns, which
       covers that and the core's view of the withdrawn request.
     - unit runs ``core_reset`` and ``both_reset``
   * - S3
     - Result outputs must be valid 1,111 − 35 − 555 = 521 ps after the edge
       at core_clk. With 560 ps of insertion to the tile registers and
       100 ps of skew, stream registers clocked at 460 ps leave 38 ps for
       clock-to-output, the reset gate and the output buffer.
     - serious
     - The clock plan allows about 200 ps in the tile and 250 ps in the top,
       with the stream output registers clocked at 350 to 380 ps. The
       layout times the stream outputs from the port as well. Their
       registers stand at the pins behind one gate and one port buffer and
       have a clock branch of their own, whose delay cells the route stage
       sets on the extracted wires. It clocks them 26.6 to 34.3 ps ahead of
       the mean over every register at SS, and 0.1 to 5.7 ps ahead of it at
       FF, where flat timing holds the outputs.
     - The flat clock check times the outputs from the port at SS, TT and
       FF (``make check-clock-flat``), and ``make stream-table`` lists every
       stream port

Recomputed in the review of release 1.4 and found to close: the changed RTL
and model at the rounding carry, with a large L and with the saturated sum
of either sign, the precedence of NaN and zero, the unchanged scan chains
and abstract, recovery at SS with the delay cell added (``core_rst_n``
arrives at most 300 ps into the 1,111-ps period), ``core_rst_n`` held
inactive in shift, the depth of the tile's output conversion, and the lock
check of an ECO configuration that includes its level's locked limits.

Recomputed in the review of release 1.5 and found to close: every cell of
the spare mix is in the RVT libraries and none is barred by the flow's
dont_use list, the tile's 4 × 2 grid gives at most 29.0 um, tied spare
outputs raise no structure finding (constant outputs are judged only at
ports), the spare flops are not paired by equivalence and do not fail it
while every other point is proved, the frozen clock-tree check follows a
clock gate's clock input only (so a later change that ties the spare
gate's enable high keeps the tree and the base layers), ``test_mode`` is
constant in both modes (so the ring's spare gate adds no crossing), and the
flow's hold repair can add delay on the reset branch to
``u_core_rst_sync``, since the stream gates fix only their own nets. One of
these did not hold on the layout: ``equiv`` on the tile's first routed
layout with spares left the 8 spare flops' next states undecided (a spare
flop holds behind its closed gate and has no partner in the synthesis
netlist), so sign-off's reference netlist carries the spare stage's cells
(Physical design, Spare cells, Equivalence).
