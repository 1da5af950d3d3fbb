First whole sign-off of the routed top
======================================

The routed top with the tiles' routed views and GDS was run through the
whole sign-off configuration of ``lra_unit``. Timing, the clock tree, the
electrical limits, placement, routing, the decks and the levels pass. The
verdict is FAIL because 18 checks have only one failing item, the pending
row that still stood for them from before the top was routed. Those rows
have left the pending list. Four checks remain open::

   OPEN  equiv        5 of 6 items passed, 181 s
           fail macros: 32 of 5301 macro inputs differ from the synthesised netlist:
           u_tile7/scan_in[0], u_tile7/scan_in[1], u_tile7/scan_in[2], u_tile7/scan_in[3], ...
   OPEN  ir           0 of 2 items passed, 3220 s
           fail drop/VDD: 2.4074 % (at most 2), 16.9 mV at hold57689 (346.545, 83.97)
           fail drop/VSS: 2.5636 % (at most 2), 17.9 mV at hold57689 (346.545, 83.7)
   OPEN  sdc          22 of 23 items passed, 3651 s
           fail limits/shift: set_max_delay: 10 (at most 1.111)
   OPEN  record       0 of 1 items passed, 0 s

The rtl check fails on the same 32 pins as equiv. They are the tiles' scan
inputs, which the scan stitch joins to the top's chains, and the sign-off
configuration can list rewired ports of the design but not pins of a block.
The scan shift simulation through every chain covers them. The static drop
is worst next to the north-west corner of ``u_asc_ram`` in the column
waist, with the supply fed at points 50 um apart on every M9 strap. The
constraints changed while the run was under way, and the core reset's bound
then followed the core period, which is 10 ns in shift and over the limit
of 1.111 ns on any set_max_delay. One func period over the 4 ns input delay
of the shift mode can never be met either, so the shift mode now holds
``core_rst_n`` inactive, as the tester does while it shifts, and the bound
is one core period again. An early sign-off of the top then passed all 23
items of its sdc check. A rerun of the timing checks on the routed top with
these constraints (``--only sdc,constrained,exceptions,slack,clocks``) passed
every item but the pending row of sdc, which has left the list::

   PASS  slack        48 of 48 items passed, 1251 s
   FAIL  sdc          23 of 24 items passed, 1902 s
           fail pending/*: nothing fails under the pending row lra_unit:sdc: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - 8.5 ps (``u_tile4`` to ``u_res_ram``)
   * - Hold slack, FF (func and shift)
     - 15.6 ps
   * - Setup slack, shift, SS
     - 412 ps
   * - Mean clock arrival at the top's registers, SS / TT / FF
     - 346 / 263 / 215 ps
   * - Clock skew of the top's registers, port skew
     - 29 ps, 14 ps
   * - Clock slew, worst
     - 31 ps
   * - Router and DRC violations
     - 0 and 0
   * - Placed cells (fill and taps aside), cell area
     - 63,080, 7,602 um²
   * - Utilization
     - 57.1%
   * - Wire length
     - 1,276,174 um on M2 to M7
   * - Power on the workload, TT
     - 138.0 mW (108.1 mW in the SRAMs and tiles)
   * - Throughput on the workload
     - 8.02 products per lane and cycle

The setup slack at sign-off is 7 ps below the flow's 15.9 ps on the same
wires. The flat clock check, with every tile as its own netlist and
parasitics, gave 395.8 ps of insertion and 65.5 ps of skew at SS, and fails
on the stream outputs counted from the clock port::

   clock flat: SS output result: 130 registers clocked at 331.7 to 338.9 ps,
     port arrival 658.6 ps, slack -137.6 ps from the clock port
   clock flat: SS output fill: 1 registers clocked at 347.7 to 347.7 ps,
     port arrival 733.6 ps, slack -157.6 ps from the clock port

The registers are clocked near the mean arrival, as sign-off's port-register
check requires, so the miss lies in the 320 to 386 ps from their clock pins
to the pins on the south edge.

Notes of the run that bound what was checked:

* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the tile was traced to its pins only.
* The SRAMs have no layout and are black boxes taken as their LEF pins in
  the decks. Their timing views are typical only, so paths through them and
  the power and drop figures are estimates.
* The DRC deck ran on 282 of the die's 1,408 windows of 10 um. Its 175,742
  markers lie in 16 rules that stock blocks break too, and are not judged.
* The tiles are timed by their Liberty views, and each tile counts with the
  6.55 mW of its own run.
* Power comes from a workload run without cell delays, so glitch power is
  left out.
