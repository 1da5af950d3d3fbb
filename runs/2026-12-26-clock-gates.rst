Clock gates for the top's own registers (release 1.3)
=====================================================

Release 1.2 (layout of 225ab58) drew 94.40 mW of standard-cell power at full
load against the 92 mW aimed at, and 12.31 mW idle (TT, power reports of its
clean ``make signoff``). Its power reports showed the cause: 12.22 mW of the
idle figure was the top's own, in its clock tree and at the clock pins of
its 7,303 registers, none of which had a gate. The RTL change after freeze
that this record covers has those reports as its reason. Only the top's RTL
changed (a048665); the tile keeps its RTL, layout flow and sign-off, and the
testbench is the locked one.

Register groups
---------------

``make register-groups`` gives each group's share of the full-load cycles
in which it loads, from the workload's RTL run over the power windows, and
its register and clock power from the power session (mW at TT, release 1.2
build against the release 1.3 scratch layout, which the release build
repeats; about a minute each). Clock is the group's leaf clock cells with
its share of the gates above its flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Loads at full load
     - Registers, full load
     - Registers, idle
     - Clock, full load
     - Clock, idle
   * - u store
     - 2,048
     - 0.02%
     - 2.137 → 0.001
     - 2.230 → 0.001
     - 0.845 → 0.029
     - 0.845 → 0.029
   * - fill buffer entries
     - 518
     - 48.9%
     - 0.715 → 0.468
     - 0.565 → 0.000
     - 0.227 → 0.164
     - 0.227 → 0.001
   * - holding registers
     - 1,792
     - 22.0%
     - 2.166 → 0.714
     - 1.952 → 0.001
     - 0.772 → 0.287
     - 0.772 → 0.005
   * - spine arm data
     - 800
     - 100%
     - 1.855 → 1.743
     - 0.871 → 0.000
     - 0.314 → 0.332
     - 0.314 → 0.001
   * - broadcast and read data
     - 992
     - 43.9%
     - 1.341 → 0.867
     - 1.029 → 0.000
     - 0.434 → 0.280
     - 0.434 → 0.021
   * - job registers
     - 43
     - 0.00%
     - 0.048 → 0.000
     - 0.048 → 0.000
     - 0.022 → 0.001
     - 0.022 → 0.001
   * - rest, not gated
     - 1,110
     - 51.4%
     - 1.341 → 1.331
     - 1.199 → 1.200
     - 0.494 → 0.542
     - 0.494 → 0.542
   * - all of the top's registers
     - 7,303
     -
     - 9.602 → 5.124
     - 7.894 → 1.202
     - 3.108 → 1.635
     - 3.108 → 0.600

Load shares are equal in both releases, as every register with a load
enable loads when it did. The top's own clock tree drew 4.222 → 2.740 mW at
full load and 3.868 → 1.314 mW idle, with the trunk above mixed leaves, the
SRAMs' clock pins and the tile branches; the 28 gates themselves draw
0.080 and 0.016 mW. Gated: the six groups above, 6,193 flops behind the 28
gates of the specification's table. Not gated: the 131 stream registers on
their own clock branch, the reset synchronizers, the registers that form
the enables, the valid and control bits of every pipeline, the adapter
credits and every other register that can load while no job runs, and the
88 registers of the ring domain, 1,110 flops in all. They draw 1.20 mW idle
at their clock pins and 0.54 mW of leaf clock, most of the idle figure
outside the trunk. The largest is the drain's result register (128 flops,
loading in 3.1% of the cycles, 0.21 mW), which is a stream register and
keeps the free clock of the stream branch.

Equivalence and tests
---------------------

Sign-off's equivalence and RTL checks prove the gated netlist (the gates as
enables). ``make equivalence-release-unit`` proves the new RTL equal to
release 1.2's register by register: 6,503 registers equal, the 800 spine-arm
data registers cut and found different by a second run, as their next state
now holds between jobs. The locked testbench passes on the RTL (16 of 16
bench items, 24 assertion runs) and on the netlists (gatesim 24 of 24). The
faults of design review R13 to R16 fail as they must:

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Fails
   * - R13
     - root gate on the sequencer enabled by its own busy signal
     - every bench run hangs at result beat 0
   * - R13
     - adapter credits behind a gate that closes with the last U word
     - job 1 of unit run ``small`` hangs
   * - R14
     - u-store slice gates with the per-pair select removed
     - unit run ``workload`` misses at result beat 0
   * - R15
     - stretched reset on the job registers' gate and a sequencer gate
     - the bench passes (the next job start reloads what the fault
       disturbs); the bound assertion "the sequencer started groups
       without a job start" fails
   * - R16
     - ``u_wsc_ram0``'s clock moved behind the weight-scale holding gate on
       the clock-tree database
     - ``check_sram_clocks`` stops: "1 of 10 SRAMs are not on a free clock
       net: u_wsc_ram0.u_mem behind u_weights.u_scale_hold.u_data_gate.u_icg"

Clock tree
----------

With the gates in place the first layout (run a, the spine arms' job gates
in the root row) met neither the stream outputs nor hold. The builder
balances the top's registers to the tiles' latest registers by the tiles'
views, and the gate stage made the top's branches its latest: the top's mean
came to 431 ps at SS against the 393 ps that the trunk balance wants
(placement estimate), and routed the top's mean moved from 353 ps (release
1.2) to about 402 ps. Design review S3 counts the stream outputs from the
clock port while their hold counts from the top's mean, so the window
between the two shrinks by as much as the mean moves. The attempts, all on
scratch builds at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - a
     - builder's tree for all, job gates in the root row
     - top 431 ps against 393 ps; flow final setup -46.5 ps (``res_last``)
   * - b
     - a, and the builder's copies of gates (295)
     - top 427 ps; flow final setup -8.4 ps, hold -17.5 ps at SS
   * - c
     - b, the sinks' insertion delays ignored
     - tile pins at 447 ps; not routed
   * - d
     - b with a skew limit of 100, 80, 40 or 25 ps
     - top 492, 424, 422, 422 ps; not routed
   * - e
     - job gates with their registers
     - routed: top's mean 402.5 ps, S3 -2.6 ps, hold -15.9 ps at SS
   * - f
     - top's tree alone, tile branches built on the gated nets after it
     - latest tile pin 309 to 344 ps; routed: flat skew 212.6 ps
   * - g
     - tiles' tree alone first, then the top's, tile gates on a buffer of
       their own; lead 65 ps
     - routed: top's mean 353.7 ps, S3 +19.6 ps, flat skew 129.8 ps
   * - h
     - tile branches from a tree of the whole design, top's sinks taken off
       it and given a tree of their own; job gates in the root row
     - latest tile pin 305 ps; not routed
   * - i
     - h with the job gates beside their registers, lead 55 ps
     - detailed routing left 2 violations, extraction refused the layout
   * - j
     - i with the grid's row-end pairs (below)
     - routed clean; flow final setup +16.3 ps, hold +22.3 ps (SS) and
       +11.6 ps (FF); flat skew 97.1 ps, S3 +25.3 ps
   * - k
     - j with a skew limit of 30 ps
     - latest tile pin 282.5 ps; not routed

Run j is the release layout. The spine arms' job gates do not stand in the
root row, as the plan had them: there they took the latest tile pin from
266 ps to 305 ps (runs h and i), which with flat skew at most 100 ps leaves
the stream outputs no window. They are leaves of the top's tree beside
their registers, so an idle unit still stops their branches there, and
their enable is the tiles' enable as planned.

Static drop
-----------

Release 1.2's worst VDD point (10.05 mV, 1.44%) was at
``clkbuf_6_0_0_core_clk`` and another BUFx12f clock buffer on one rail end
in the channel between ``u_adp_ram1`` and ``u_wsc_ram1``. The channel's rows
had one via stack per net in the middle, 4.7 to 5.0 um from their ends,
because the M5 pairs at 5.4 um fall just outside the rows or are cut by the
SRAM halos. The two buffers drew 12.8 uA/um² on that rail, and about 5 mV of
the drop was along M1 and M2. The grid now adds an M5 pair at every row end
beside an SRAM that lies over half a pitch from its row's nearest pair, seven
pairs on this floorplan, which brings every rail point within 2.89 um of a
stack.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
45145c4 with an empty build folder took 96 min 22 s. Its top's final
netlist equals that of scratch run j byte for byte.

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record
   reset xcheck, scan shift, slvt share, flat timing, clock flat, workload activity,
   idle power, power report, stream ports: PASS

``signoff run signoff/lra_tile.toml --release -j 4`` on that build gave
SIGNOFF PASS lra_tile (29 passed), and
``signoff run signoff/lra_unit.toml --release -j 4`` gave SIGNOFF PASS
lra_unit (31 passed, 74 min).
``make handoff`` wrote both levels' views in 56 s at two threads, and all
twelve stand-alone constraint files agree with the project's (largest
difference 0.001 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Standard-cell power at TT, full load
     - 94.40 mW
     - 89.19 mW
   * - Standard-cell power at TT, idle (share of full load)
     - 12.31 mW (13.0%)
     - 3.12 mW (3.5%)
   * - Top's own cells, full load / idle
     - 29.07 / 12.22 mW
     - 23.86 / 3.03 mW
   * - Clock tree and registers of both levels, full load
     - 14.98 and 37.19 mW
     - 13.49 and 32.71 mW
   * - Sign-off setup of the top at SS
     - +53.3 ps
     - +74.1 ps
   * - Sign-off hold of the top at FF, registers
     - +10.7 ps
     - +11.6 ps
   * - Sign-off removal at FF, worst
     - +16.7 ps (ring reset synchronizer)
     - +0.2 ps (core reset synchronizer)
   * - Port registers from the mean arrival
     - 44.7 ps
     - 46.4 ps
   * - Flat setup / hold, func
     - +11.4 / +8.2 ps
     - +21.3 / +9.0 ps
   * - Flat setup / hold, shift
     - +441.3 / +11.0 ps
     - +450.8 / +9.3 ps
   * - Results' flat hold, S3 at SS
     - +18.0 ps, +17.0 ps
     - +9.8 ps, +25.3 ps
   * - Flat insertion and skew at SS
     - 405.1 and 68.9 ps
     - 417.5 and 97.1 ps
   * - Static drop of the top, VDD / VSS
     - 1.44% / 1.25%
     - 1.24% / 1.20%
   * - Top's placed cells (repair, hold buffers)
     - 39,254 (8,972, 3,063)
     - 44,605 (8,181, 8,310)
   * - Flat placed cells
     - 230,758
     - 236,109

The power targets are met, so the pending row of release 1.2 closes. Three
figures got worse. The removal check at the core reset synchronizer passes
by 0.2 ps: the flow times ``core_rst_n`` 25 ps later for its port-to-port
path to the handshake outputs, so its repair does not see the
synchronizer's margin, which the new tree and placement cut. The results'
flat hold falls to 9.8 ps (aim 15): the top's lead of 55 ps over the tiles
puts flat timing's reference 41.9 ps after the top's mean at SS and 34.8 ps
at FF, which the flow's offsets of 30 and 25 ps do not fully cover. Flat
skew rises to 97.1 ps with the same lead, which S3 needs. The top's hold
buffers rise from 3,063 to 8,310, on paths between registers behind
different gates, which keeps the flat design 891 cells under its 237,000.
