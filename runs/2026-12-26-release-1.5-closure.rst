Release 1.5 closure: spare flops timed in shift, hold buffers at their cause, flat hold of the handshakes
========================================================================================================

The layouts of release 1.5 (1752f06) were not signed off: ``constrained``
was open at both levels on a ``tool:`` row, flat hold at FF was -9.7 ps at
``res_valid`` from ``core_rst_n`` (func) and -0.5 ps from its register
(shift), and the flat design held 245,390 placed cells against 237,000.
The closure lays out both levels once more from the same RTL (RTL freeze
stands) with each fixed at its cause. Unless a run is named, the figures
come from the development build at 8 threads, each stage restarted from the
stage that changed; the layouts of its last runs (commit b8a6982) are the
ones that the clean ``make signoff`` rebuilds (section Release build). The
tile's flow at 4 and at 8 threads gave the same hold-buffer counts and
slacks (T3 and T4 below, each run at both).

Spare flops' clock
------------------

Each spare gate's functional enable now joins ``test_mode``, like its test
enable, and its tie cell is gone (``flow/spares.tcl``; the spare report
checks one gate per clock and no tie). ``make finish-tile`` from the
placement, then ``signoff run signoff/lra_tile.toml --only timing`` into
its own folder on the tile's first routed layout with it (4 threads,
9 min):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 541 s
   PASS  constrained  19 of 19 items passed, 541 s
   PASS  clocks       10 of 10 items passed, 542 s
   PASS  sdc          20 of 20 items passed, 542 s
   figures: period_ns=1.111 setup_slack_ns=0.058745 hold_slack_ns=0.014904 timed_endpoints=29342

So the first form was enough, and the second (spare flops on ungated
leaves, design review R28) was not built. In the tied-low form of release
1.5 the same check failed on the scan input after each of the 8 spare
flops, which sign-off's timer read as unclocked in both modes (run record
of release 1.5). The early sign-off run of the tile's placement passes
``constrained`` too (19 of 19, 70 s) and is back in CI. The top's timing
group on the development build passed as well (constrained 19 of 19,
clocks 16 of 16, sdc 23 of 23, 34 min at 4 threads); that run overlapped
the later top runs below, whose files it may partly have read, so the
clean run's figures stand for it.

Tile hold buffers
-----------------

``make hold-causes-tile`` (new, the top's script on the tile) on the
release 1.5 tile: 2,665 hold buffers, 1,451 on data across gates, 1,032 on
input ports, 179 on scan hops across gated branches. The largest groups
across gates were the adapter's word registers into its current and side
registers, launch and capture about 93 to 96 ps and 96 to 103 ps at FF
(for instance ``u_adapter.b_words[1]`` at 93.0 ps into
``u_adapter.u_current_b_gate`` at 98.6 ps, 65 buffers). A probe of the
clock-tree stage just before its hold repair (same flow, the tile with the
new spare gate) found 347 register ends and 413 input ends under the 15 ps
margin at FF, only 67 register ends under 10 ps and none under 0; 230 of
the 347 would stay under 15 ps with the skew between their branches
removed. The logs of the three repair rounds showed where the rest came
from:

.. code-block:: text

   clock tree stage   Found 761 endpoints with hold violations.   Inserted 1423 hold buffers.
   global routes      Found 330 endpoints with hold violations.   (WNS 10.101) Inserted 549 hold buffers.
   extracted wires    No hold violations found.
                      RSZ-9495 869 endpoints meet hold too narrowly for coupling and variation. They are padded ...
                      Inserted 360 hold buffers.

Attempts on the same placement (tile alone, 1 min a run):

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Flow
     - Hold buffers
     - Result
   * - release 1.5 flow with the new spare gate
     - 2,332
     - flow hold +15.5 ps, setup +48.3 ps; 1,049 across gates, 1,107 on inputs
   * - T1: the round on the extracted wires mends only misses
     - 1,972
     - hold +13.2 ps; 744 across gates
   * - T2: T1 and every margin 10 ps
     - 1,124
     - hold +10.8 ps; no balance; not taken, since the clock-tree stage's
       15 ps stands for the change from the estimate to the routed wires
   * - T3: T1 and the word branches delayed by a delay cell each
     - 1,590
     - hold +12.4 ps; 9 gates in the first round, 3 in the second; 358
       across gates
   * - T4: T3 and every margin 10 ps
     - 1,479
     - the balance saw only one pair within 10 ps; the global-route round
       then took 637 buffers
   * - T5: T3, clock-tree margin 10 ps, global-route round at 10 ps on misses only
     - 982
     - hold +10.1 ps
   * - T6: T3, clock-tree margin 15 ps, both later rounds at 10 ps on misses only
     - 1,295
     - hold +12.1 ps, setup +47.4 ps; taken (commit 95cc804)
   * - T6 with the balance by gate size instead of delay cells
     - 1,305
     - hold +12.8 ps, setup +59.9 ps; taken (commit 9b1a5bb)

T6 with its delay cells went to the top, where the flat clock check read
102.1 ps of skew at SS: the ``BUFx2`` ahead of each word gate added 25 to
30 ps at SS, against the 3 to 7 ps at FF that the balance asked, and put
the ``v_words`` registers at 438 to 444 ps against 415 ps for the tile's
other latest registers. Sized down instead (ICGx8DC to ICGx4DC, ICGx4,
ICGx3, ICGx2p67DC or ICGx2, ten gates, no delay cell), the tile's latest
register came back to 427.0 ps and the flat skew to 78.7 ps.

The closure tile: 1,305 hold buffers (1,089 on input ports, 85 across
gates, 131 on scan hops), 23,847 placed cells, the views' insertion 172.1 ps
late at SS and 106.3 late and 89.3 early at FF (release 1.5: 175.8 and
109.5 ps late).

Top
---

Each run below is ``make finish-unit`` on the closure tile, then ``make
check-flat-timing`` and ``make check-clock-flat`` on its final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - c1: views' insertion (lead 59.8 ps), ``set_min_delay
       -ignore_clock_latency 55`` on ``core_rst_n`` to the handshakes
     - stopped in the clock-tree stage: the placement's repair had put hold
       buffers between the handshake gates and their port buffers, so the
       stream outputs' fix found no register two cells from the pin; the
       constraint now applies once the tree stands
   * - c1 again, with the delay-cell balance of T6
     - flat hold -12.9 ps (``res_last``), -12.0 ps (``res_valid``), shift
       -14.4 ps; S3 +5.8 ps; flat skew 102.1 ps at SS (tile delay cells,
       above). The S3 path was ``u_drain.data[91]``'s output, 25 fF of a
       170 um scan hop to a buffer standing at the load
   * - c2: tile sized; stream tune against flat timing's reference from
       the views (aims 6 and 14 ps); scan buffer beside the register
     - flat hold func -8.5 ps at ``res_valid`` and ``fill_ready`` from
       ``core_rst_n`` (the flow read that path at +141.6 ps: its timer
       counts the reference's arrival, 207.5 ps, into the input's external
       delay under ``-ignore_clock_latency``), -0.9 ps at ``res_last``;
       shift -2.7 ps at ``res_valid``; S3 +15.3 ps; skew 78.7 ps; the
       stream report read 0.3 ps against the flat -0.9 ps
   * - c3: outputs under the aim take slower port buffers; reset inputs
       padded by measurement; no constraint on the reset path
     - the offset of the stream outputs then asked the reset path for some
       80 ps and repair put three hold buffers on ``fill_ready``'s, whose
       setup at SS fell to +5.2 ps by the flow; flat hold -1.4 ps (func)
       and -1.1 ps (shift), S3 +10.1 ps; the stream report's reference was
       4.0 ps early (265.5 against 269.5 ps)
   * - c4: ``set_min_delay 0`` on the reset path, reference lag 4.0 ps,
       aims 2 ps (branch), 3 ps (port buffers) and 12 ps (S3)
     - flat hold +3.2 ps (func) and +3.5 ps (shift) at FF, setup +27.7 ps;
       S3 +11.2 ps; flat skew 78.7 ps, insertion 429.1 ps at SS; 2,874 hold
       buffers; the stream report +2.4 ps; reset paths 54.2 and 65.1 ps
       against 46.4 ps required. Kept (commit 4e7035c)
   * - c5: SRAM clock buffers sized and moved one level up to their
       writers' mean arrival, after the trunk balance
     - five of ten buffers moved up; 2,226 hold buffers; flat hold -0.6 ps
       (func) and -2.0 ps (shift, 56 outputs), S3 +9.2 ps, skew 82.7 ps.
       Dropped
   * - c6: the same with sizes alone
     - the SRAMs stayed 10 to 80 ps after their writers; 2,886 hold
       buffers; stream report +2.0 ps. Dropped
   * - c7: c4 again
     - the same layout figures as c4 (2,874 hold buffers, stream report
       +2.4 ps, flow setup +5.5 ps at SS on the reset path)

The SRAM attempt of c5 is the second on record (the first, in release 1.5,
lost S3 by 1.6 ps and the flow's hold by 6.4 ps); the third was not made,
since the top's count and the flat count meet their aims without it.

On c4 the flat clock check reads the top's registers at 350.4 to 392.1 ps
(mean 371.0) at SS, the tiles' at 398.3 to 427.0 ps (mean 409.8 ps for
``u_tile0``), the SRAMs at 372.5 to 429.3 ps, and the result registers at
365.6 to 373.0 ps with the port reached at 509.8 ps. Flat timing's
reference pin at FF is ``u_tile2/u_adapter.u_file[0].value[5]`` at 269.5 ps
late (release 1.5: 264.3 ps at ``u_tile1/u_input.wgt_data_q[89]``).

Tile inputs against the new launch (R26), flat timing of c4 at FF, the
earliest arrival at any tile's pins after that tile's mean early register
arrival (pin arrival plus the views' 89.3 ps):

.. code-block:: text

   act_data     42.8 ps  (budget 0)     wgt_data     51.5 ps  (budget 17)
   act_scale    68.1 ps  (budget 0)     wgt_scale    53.4 ps  (budget 17)
   act_valid    72.2 ps  (budget 1)     wgt_valid    50.9 ps  (budget 9)
   act_en       52.7 ps  (budget 1)     adp_data     94.4 ps  (budget 53)
   act_token    82.9 ps  (budget 1)     adp_valid   140.3 ps  (budget 4)
   act_first    89.5 ps  (budget 1)     adp_sel      53.6 ps  (budget 4)
   act_last     98.2 ps  (budget 1)     cfg_lsb_exp  91.3 ps  (budget 67)
   act_swap     82.4 ps  (budget 1)     scan_in      74.7 ps  (budget 36)

Every budget holds. The activation data's 0 ps budget is the largest
source of the tile's hold buffers (1,089 on input ports) and leaves
42.8 ps unused; it was not changed, since the tile's port budgets are part
of its interface.

Route mend
----------

The route stage's mend of leftover violations (``flow/route.tcl``) did not
run on any closure layout: the router left no violation at either level in
any run above, so the mend's code path has not been seen on a layout.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
b8a6982 with an empty build folder ran to its end in 125 min (20:53 to
22:58). Both levels' final DEFs are byte-identical to the development
build's (c4 and c7 above).

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   figures: synth_cells=20812 ... setup_slack_ns=0.070238 hold_slack_ns=0.011836 timed_endpoints=29342
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=27762 ... setup_slack_ns=0.091743 hold_slack_ns=0.008752 timed_endpoints=40183 ... products_per_lane_cycle=8.0181

The top's removal at FF is +16.3 ps (``ring_rst_n`` to the ring reset
synchronizer's second stage) and at TT +21.0 ps (``core_rst_n`` to the first
stage of ``u_core_rst_sync``); recovery +183.7 ps at SS. IR drop 0.26% (tile)
and 1.24% (top, at ``u_asc_ram``).

The make target's own steps on that build:

.. code-block:: text

   reset xcheck lra_tile: PASS          (RTL and final netlists, both levels)
   scan shift lra_tile: PASS            scan shift lra_unit: PASS
   slvt share: PASS                     (0% SLVT at both levels)
   flat timing: func SS setup 27.7, func FF hold 3.2, shift SS setup 470.0, shift FF hold 3.5: PASS
   clock flat: SS insertion 429.1 ps, skew 78.7 ps; results 11.2 ps and fill_ready 62.0 ps from the clock port: PASS
   idle power: load 89.316 mW, idle 3.115 mW; idle is 3.5% of full load: PASS
   spare report lra_tile: PASS (reach 28.97 um)   spare report lra_unit: PASS (reach 38.74 um)
   spare fault: the report fails on the layout without c03
   census: lra_tile 23,847 placed (1,305 hold buffers), lra_unit 41,499 placed (3,004 hold buffers)
   stream ports: worst S3 11.2 ps at res_last; worst flat hold 3.2 ps at res_valid; PASS

``make handoff`` on that build wrote the views of both levels; its 12
stand-alone SDCs (two levels, two modes, three corners) each reproduced the
level's slacks within 0.001 ps (964 slacks compared for each of the top's).

The final stream report of the top reads its worst at +2.4 ps against a
reference of 269.9 ps (flat timing's pin: 269.5 ps), with the handshakes'
reset paths at 54.2 and 65.1 ps against 46.4 ps required. In the workload
run's activity (load and idle windows) the 273 clock nets behind the spare
gates toggle 0 times.

``signoff run --release`` then ran on that build for each level, each into
a folder of its own outside the build (``/var/cache`` on this machine, not
committed):

.. code-block:: text

   signoff run signoff/lra_tile.toml --release -j 4 --out ...   SIGNOFF PASS lra_tile: 29 passed (record 14 of 14)
   signoff run signoff/lra_unit.toml --release -j 6 --out ...   SIGNOFF PASS lra_unit: 31 passed (record 20 of 20), 94 min

The tile's release run overlapped the top's layout and sign-off in the
make target, which write the top's folders only; the top's release run
started after the make target's top sign-off had written its record, and
overlapped its checks.
