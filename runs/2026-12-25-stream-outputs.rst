Stream outputs on a clock branch of their own
=============================================

Release 1.0 met design review S3 at the result outputs by 10.4 ps at SS and
missed flat hold there by 19.5 ps at FF at 131 outputs. The earlier attempts
(clock-trunk record) all worked on the trunk to the tiles. This record works
on the other side of the window: the stream output paths and the clock of
their registers. The RTL is unchanged since bb78cd3.

Output table of release 1.0
---------------------------

``make stream-table`` (``scripts/stream_ports``) times every stream port flat,
with every tile instance linked to the tile's own netlist and parasitics, at
SS (late) and FF (early), and reads each path's cells and routed wires from
the database. On the release 1.0 layout (commit f169103, clean build), in ps::

   column                  res_data (128)   res_control (2)    fill_ready (1)      inputs (262)
                             min      max      min      max      min      max      min      max
   clock_ss_late_ps        372.6    374.8    369.1    369.1    370.5    370.5    369.7    386.5
   clock_ff_early_ps       196.3    197.8    200.4    200.4    201.0    201.0    194.9    209.0
   delay_ss_max_ps         104.0    135.6    133.0    141.5    174.5    174.5    182.7    324.5
   delay_ff_min_ps          47.9     60.8     58.3     62.7     77.7     77.7     58.7    134.8
   s3_slack_ps              10.7     42.7     10.4     18.8     31.0     31.0        -        -
   hold_slack_ff_ps        -19.5     -6.0     -5.7     -1.4     14.3     14.3      3.8     54.7
   hold_buffers                0        1        1        1        2        2        0        4

The registers themselves were alike (2 ps apart at SS), but the paths were
not. The fastest outputs, such as ``res_data[58]`` (``SDFHx4`` QN 28.0 ps,
``INVx4`` 5.4 ps, ``BUFx6f`` 13.1 ps at FF), had no hold cell and missed flat
hold by 19.5 ps. The slowest, ``res_last`` and ``res_data[108]``, carried a
hold buffer of 30 to 40 ps at SS (``BUFx2`` or ``BUFx4`` in RVT) and set the S3
figure, and ``fill_ready`` had two hold buffers, a ``BUFx2`` port buffer (42.9
ps at SS) and a register 33 um from its gate on M6. The flow added these
hold cells against its own offset of 30 ps, and each cost about 2.3 times
its FF delay at SS. The clock path of the result registers was 12 cells
deep, seven of them ``BUFx12f`` delay stages within 3 um of the root, so it
grew 1.9 times from FF (197.0 ps, early) to SS (373.5 ps, late). The input
side came from the same reference with 695 hold buffers on its paths.

Changes
-------

* Each stream output leaves its register through one gate and one port
  buffer: ``INVx4`` for the results, ``NOR2x2`` for the reset gate of
  ``res_valid`` and ``fill_ready``, and ``BUFx6f`` at the pin. A repair buffer
  between register and gate is bypassed, and a register more than 10 um
  from its gate is moved beside it (``u_fill.ready``). These cells and their
  nets are left alone by every later repair (``flow/unit_stream.tcl``).
* The 131 stream registers leave the tree for a branch of their own from
  the root buffer's net: four ``BUFx16f`` stages at fixed points in the
  central column, about 500 um of wire in all, then leaf buffers sized to
  their strips of up to 24 registers, and three ``BUFx4`` delay cells at the
  head (``flow/unit_cts.tcl``). Long-wire stages grow about 1.5 times from FF
  to SS, where a short cell stage doubles.
* The tile's tree is built with a 60 ps skew limit, which lowers its mean
  insertion from the pin by 7 ps at FF and 8 ps at SS, in LVT.
* The flow's port offsets follow the flat figures of the new layout (flat
  reference 26 ps after the top's mean at SS and 19 ps at FF): outputs held
  25 ps (30 before), and the S3 budgets without the 10 ps that they kept in
  hand, since the flow leaves the output cells alone and its S3 figure now
  equals the flat one. The inputs keep their hold from the top's mean.

Attempts
--------

Each top layout ran from the clock-tree stage to the routed and extracted
database in a scratch build (r5 to r7 from the floorplan on), on the
release placement until r4, and was read with ``make check-flat-timing``,
``make check-clock-flat`` and ``make stream-table``. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flat hold, FF
     - S3, SS
     - Flat skew, SS
   * - release 1.0
     - as released
     - −19.5
     - +10.4
     - 85.2
   * - r1
     - branch with three wire stages and three delay cells, clock-tree
       stage only, placement parasitics
     - +4.2 (results), −13.0 (scan outputs, not yet repaired)
     - −4.1
     - 100.0
   * - r2
     - two delay cells, routed
     - −14.4 (109 ends)
     - +27.6
     - 113.7 (miss)
   * - r3
     - fixed output cells, a hub stage over the registers, the new tile tree
     - −3.1
     - +46.9
     - 74.0
   * - r4
     - even strips, leaf buffers sized to them, three delay cells
     - +13.3
     - +20.3
     - 63.1
   * - r5
     - r4 from the floorplan on, with the new tile's views
     - +9.3
     - +28.3
     - 71.1
   * - r6
     - flow offsets re-derived
     - +4.5 (``core_rst_n`` to ``res_valid``), +10.9 from the registers
     - +28.1
     - 84.4
   * - r7
     - gates left to repair, a ``BUFx12f`` hub
     - +4.2
     - +2.7 (repair resized a gate, 131 ps at SS)
     - 84.9
   * - r8
     - r6 with the inputs' hold from the top's mean again
     - +2.5 (``scan_out[5]``), +11.4 at the stream outputs
     - +26.7
     - 84.4

r1 showed that the placement estimate puts the long branch about 30 ps late
at SS and 26 ps late at FF against the routed wires, while the tile trunks
come 15 to 20 ps late, so the branch could not be judged at the clock-tree
stage and every later attempt was routed (about 4 minutes a run). In r2 the
outputs still differed by 34 ps at SS, because repair had left an RVT
``BUFx4`` at some pins (57 ps), and a strip of eight registers under a
lightly loaded leaf came 10 ps early. r5 and r6 differ in the flow's view
of ``core_rst_n`` only: with the old offsets the flow saw the port-to-port
path through the handshake gates at −19.5 ps (setup) and −11.2 ps (hold),
which flat timing did not. r7 was undone. A second run of r6's clock-tree stage
gave the same DEF byte for byte.

r6 also let the stream inputs arrive 20 ps later for hold, as flat timing
sees them. Sign-off's own timing of the top (``signoff run --only timing``
on r6) then failed hold at FF and TT: 37 fill inputs, worst ``fill_data[56]``
to ``u_fill.second_data[56]`` at −3.2 ps, because sign-off counts the inputs
from the top's own mean, which is the earlier reference. r8 takes that
back (d61eadf) and is the configuration of release 1.1. The flow's own
report of r8 shows setup misses at SS of −15.5 ps (``res_ready`` to
``u_drain.valid``) and −8.5 ps (``fill_kind[1]`` to ``u_fill.ready``), and
hold −3.5 ps at FF on ``core_rst_n`` to ``res_valid``. These come from the
flow's input offsets of 100 ps (kept from release 1.0, about four times the
flat offset now) and from the port-to-port window of the handshake gates,
which the flow cannot repair once the gates are left alone. Flat timing
finds the same paths at +57.5 ps, +64.5 ps and +18.9 ps (``make
stream-table``).

Tile tree
~~~~~~~~~

Judged on the tile's clock-tree stage with placement parasitics, mean
insertion from the pin at SS / FF (released settings 185.7 / 112.0):

* SLVT clock buffers: 163.3 / 102.6, with 376 SLVT cells and TT leakage
  2.2 times as high. Not taken.
* 48-sink clusters of 20 um without ``BUFx4``, 64-sink clusters, load ratios
  0.8 and 1.0, buffer distances 60 and 120 um, skew limits 0, 30 and 90 ps,
  no insertion-delay balancing: 182 to 192 / 108 to 114, every tree still
  five or six cells deep.
* Skew limit 60 ps: 177.5 / 105.2, taken. Routed: 167.2 / 99.8 (175.1 /
  106.6 before), skew 19.8 / 16.6 ps, leakage +4%.

A lower insertion would need a hand-built trunk that feeds the tile's 77
clock gates from the root, which was not tried.

Release 1.1 build
-----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit d61eadf with an empty build folder, 92 min 3 s. Its top layout is
byte for byte that of r8::

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record
   reset xcheck, scan shift, slvt share, flat timing, clock flat, idle power: PASS
   power report: PASS; stream ports: PASS

The project's flat checks in that run::

   flat timing: mode   corner check   worst ps     tns ps  ends
   flat timing: func   SS  setup        16.3        0.0      0
   flat timing: func   FF  hold          2.5        0.0      0
   flat timing: shift  SS  setup       446.4        0.0      0
   flat timing: shift  FF  hold          2.5        0.0      0
   clock flat: SS insertion 416.1 ps (limit 595), skew 84.4 ps (limit 100)
   clock flat: SS output result: 130 registers clocked at 356.3 to 362.0 ps, port arrival 494.3 ps, slack 26.7 ps from the clock port
   clock flat: SS output fill: 1 registers clocked at 356.3 to 356.3 ps, port arrival 514.9 ps, slack 61.1 ps from the clock port
   clock flat: FF insertion 253.5 ps (limit 595), skew 56.0 ps (limit 100)
   idle power: idle standard-cell power is 12.8% of full load (limit 15%)

Release runs on that build, each into a folder of its own (14 min and 59 min)::

   signoff run signoff/lra_tile.toml --release -j 4   SIGNOFF PASS lra_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/lra_unit.toml --release -j 8   SIGNOFF PASS lra_unit: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` in the same build (1 min 45 s at two threads) wrote every
view, and all twelve stand-alone constraint files agree with the project's
to 0.001 ps, with the writer of b82a945. The writer of release 1.0 failed
that comparison on this layout at the hold of ``core_rst_n`` (53.4 ps
against 47.7 ps): its worst path now runs through the handshake gate to
``res_valid``, a port-to-port path that carries the credits of both ports,
which the writer now settles together.

Stream table of release 1.1 (``make stream-table`` in that build), in ps::

   column                  res_data (128)   res_control (2)    fill_ready (1)      inputs (262)
                             min      max      min      max      min      max      min      max
   clock_ss_late_ps        385.1    386.8    380.0    380.1    380.0    380.0    380.0    403.1
   clock_ff_early_ps       225.3    226.7    223.1    223.2    223.1    223.1    194.7    223.1
   delay_ss_max_ps          99.7    108.4    103.4    109.9    134.9    134.9    181.0    398.4
   delay_ff_min_ps          45.4     49.4     45.9     50.0     57.0     57.0     59.7    143.6
   s3_slack_ps              26.7     35.1     30.9     37.6     61.1     61.1        -        -
   hold_slack_ff_ps         14.0     17.8     11.4     15.7     22.6     22.6     18.9     87.5
   hold_buffers                0        0        0        0        0        0        0        5

The slowest result output is ``res_data[110]`` (``SDFHx4`` QN 64.9 ps,
``INVx4`` 13.1 ps, ``BUFx6f`` 27.5 ps at SS, 24.7 um of wire) and the fastest
``res_data[98]`` (27.9, 4.2 and 12.0 ps at FF, 3.9 um). ``fill_ready`` is the
slowest output of all (134.9 ps at SS): its register also drives the fill
logic, so its output net spans 108 um, mostly on M7, and the register's
clock-to-output is 81.4 ps at SS. It keeps 61.1 ps of its S3 budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f169103)
     - Release 1.1 (d61eadf)
   * - Flat hold at FF, stream outputs
     - −19.5 ps (131 outputs miss)
     - +11.4 ps (``res_valid``), results +14.0 ps
   * - Flat hold at FF, all ends
     - −19.5 ps
     - +2.5 ps (``scan_out[5]``)
   * - Design review S3 at SS, results and ``fill_ready``
     - +10.4 ps and +31.0 ps
     - +26.7 ps and +61.1 ps
   * - Flat setup at SS, func and shift
     - +35.5 ps and +455.8 ps
     - +16.3 ps and +446.4 ps
   * - Flat insertion and skew at SS
     - 425.3 ps and 85.2 ps
     - 416.1 ps and 84.4 ps
   * - Setup at SS, func and shift (sign-off)
     - tile +46.4 ps, top +105.2 ps; +3,685 and +460.1 ps
     - tile +57.3 ps, top +82.7 ps; +3,716 and +457.2 ps
   * - Hold at FF (sign-off)
     - tile +13.6 ps, top +12.9 ps
     - tile +13.6 ps, top +11.2 ps
   * - Port registers from the top's mean arrival (sign-off, limit 55.6 ps)
     - 8.2 ps
     - 35.3 ps at FF
   * - Static drop
     - tile 0.25%, top 1.62% VDD and 1.46% VSS
     - tile 0.25%, top 1.32% VDD and 1.27% VSS
   * - Placed cells, flat
     - 266,335 (8 × 27,189 + 48,823)
     - 262,012 (8 × 26,676 + 48,604)
   * - Idle share of standard-cell power, TT
     - 12.6%
     - 12.8%
   * - SLVT share
     - 0%
     - 0%
   * - Throughput
     - 8.018
     - 8.018

Three figures got worse, each for a cause that the record names. The top's
setup (+82.7 ps) is the port-to-port path from ``core_rst_n`` through the
handshake gate to ``res_valid``, which now carries the hold buffers that the
flow adds on ``core_rst_n`` for its own view of that path. Flat setup
(+16.3 ps) is the same path. The port registers now stand up to 35.3 ps
from the top's mean arrival at FF, because the stream registers are clocked
with the tile registers there, within sign-off's 5% of the period. The idle
share rose by 0.2 points with the branch's clock buffers, which run when the
tiles are gated.

Still open and not checked
--------------------------

* Flat hold at the stream outputs stays under the 15 ps aimed at
  (``res_valid`` +11.4 ps, results +14.0 ps), and flat hold at
  ``scan_out[5]`` in func mode is +2.5 ps.
* The flow's own report of the top shows setup misses of up to −15.5 ps and
  a hold miss of −3.5 ps on port paths, from its pessimistic input offsets
  and the handshake window that it cannot repair; flat timing and sign-off
  find these paths met.
* The bypassed repair buffer on ``u_fill.ready``'s output net was left in
  place with no load. Flat timing counts 160 drivers without load (35 in
  release 1.0), the other new ones being unused full-adder outputs in the
  tile.
* A hand-built trunk inside the tile, fed from the root to its clock gates,
  was not tried.
