Release 1.5: spare cells, reset timing and the top's hold buffers
=================================================================

Release 1.5 lays out both levels again from synthesis, with the release 1.4
output rule in the RTL (source of record 859ee5e), spare cells in both
levels, the reset ports timed in the flow as in sign-off, and the top's
scan chains ordered by clock leaf. Unless a run is named, the figures come
from scratch builds at 8 threads in a build folder of their own; the layout
of the last of them (commit 1752f06) is the one that the clean
``make signoff`` rebuilds (section Release build).

Spare stage
-----------

The first top placement with the greedy cover ran away: every added cluster
landed in the column's middle channel and reached 2 samples, while 185
samples at x 368.5 to 374.5 um and y 187.5 to 212.9 um (the east north-band
channel, 11.8 um wide) stayed out of reach. The candidates were every 14th
sample, and a row line there holds 21 samples (three channels), so no
candidate ever fell in that channel. Candidates are now also drawn from the
samples out of reach, each is judged where its footprint lands, and the
stage stops with an error when nothing reaches a sample or more than 40
clusters would be added.

.. code-block:: text

   spares: spine 60.75 to 153.63 um, 21 columns of 2 clusters
   spares: 945 samples out of reach, a cluster added at 370.52 181.44 um for 370.53 181.57 um, reaching 523
   spares: 55 clusters, the free row area within 38.25 um of one (57252 samples)

The tile takes its 8 grid clusters with nothing added (free row area within
29.02 um). The spare report on the final layouts: tile 8 complete clusters,
114 of 114 spares as recorded, reach 28.97 um over 25,154 cells (limit 30);
top 55 complete clusters and two spare gates, 774 spares as recorded,
reach 38.61 um (limit 40). ``make check-spares-fault`` fails the report on
the tile without ``c03`` (14 spares missing, reach 54.86 um).

Equivalence of the spare flops
------------------------------

``signoff run signoff/lra_tile.toml --only equiv,rtl`` on the tile's first
routed layout with spares:

.. code-block:: text

   ERROR equiv        4 of 5 items passed, 37 s
           error registers: 8 of 7222 registers' next states are undecided: spare_c00_sdfh, ...
   PASS  rtl          6 of 6 items passed, 147 s

A spare flop holds its value behind its closed gate in functional mode and
has no partner in the synthesis netlist, so its next state is free. The
spare stage now also writes its cells as Verilog, and sign-off's reference
netlist is synthesis with those cells (``flow/spares.mk``). Run again, both
checks passed (equiv 5 of 5, rtl 6 of 6; the check against the RTL leaves
14 points to its random runs, as before).

Scan order of the top
---------------------

The chain walk of the top's leaf order broke twice on the first layouts
with spares: once behind a functional inverter and an inverter of repair's
own, once seven levels deep in a functional buffer tree. It now follows
buffers and inverters twelve deep at even parity. ``signoff --only equiv``
on the top then found ``u_drain.data[9]``'s next state different: repair
had put a chain's ``scan_out`` behind that register's own functional
inverter, and the reorder moved the inverter's input to the new last flop.
The end of a chain now moves only at a repeater whose nets lead to the port
alone; equiv passed again (6 of 6).

Hold buffers of the top
-----------------------

Release 1.3's top held 8,310 hold buffers. Two attempts on the release 1.3
base moved clock pins and were dropped:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top hold buffers
     - Result
   * - Chains by clock leaf and one round of SRAM clock moves
     - 3,455
     - S3 −1.6 ps, flow hold −6.4 ps at FF
   * - The same and moves of the clock gates
     - 4,233
     - flat skew 121.1 ps at SS
   * - Chains by clock leaf alone (kept), first layout with spares
     - 4,620
     - flat skew 135.1 ps at SS (below)
   * - The same on the release layout (1752f06)
     - 4,894
     - met

No census of the top without spares was taken in this release. By cause
(``make hold-causes``, FF, 4,767 on constrained paths):

.. code-block:: text

   into SRAM pins                           3283     2208     1075
   data across gates                         602      343      259
   input ports                               397      331       66
   scan hops across gated branches           231      154       77
   data behind one gate                      184      140       44
   into tile pins                             42       31       11

The scan hops across gated branches fell from 3,862 to 231. The SRAMs are
clocked 12 to 42 ps after the registers that write them, and their inputs
now hold the most buffers.

Clock tree and flat skew
------------------------

The first complete layout with spares read flat skew 135.1 ps at SS and
the tiles' register means 424.8 to 467.2 ps. Its causes, and the changes in
order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Flat result at SS
   * - none (spare gates on the trees)
     - skew 135.1 ps; tile pins 274 to 314 ps
   * - tile pins balanced again on the extracted wires by their arrival
     - skew 108.0 ps; tile means 422.5 to 441.0 ps
   * - by the tile view's clock tree path at the pin's slew
     - skew 109.0 ps; tile7's wire came out 10 ps later than estimated
   * - spare gates off both trees, their own trees after; a final balance on
       the final wires
     - skew 102.4 ps; latest tile pin 262 ps by the estimate (302 before);
       S3 +23.6 ps; results' hold −3.3 ps
   * - trunk lead 34 ps by the estimate (55 ps routed); stream outputs' flow
       offset 48 ps
     - skew 77.3 ps; S3 −15.6 ps (the tune, on its own figures, took four
       cells)
   * - offset 28 ps, the reset's minimum delay with
       ``-ignore_clock_latency``
     - the first detailed route left three shorts at (245, 61 um), also with
       ``-spread_off_track``; not finished
   * - offset 48 ps with the tune's hold aim at −14 ps, the tune again on
       the final wires
     - skew 77.3 ps, S3 +13.0 ps, routed clean
   * - the same with the scan order's chain-end fix (1752f06)
     - skew 70.3 ps at SS, 66.7 at TT, 65.5 at FF; insertion 415.0 ps;
       S3 +15.1 ps

With the spare gates on the first tree, the builder balanced the tile pins
to a branch that reaches flops all over the core. A mend of leftover
routing violations (their nets routed again) is in the route stage but was
never needed on the release layout.

Reset timing
------------

Release 1.4 timed ``core_rst_n`` 25 ps late in the flow and opened the core
reset synchronizer's removal margin (+0.2 to +32.3 ps at FF) with a delay
cell placed by hand. The flow now gives the reset ports sign-off's arrival,
and no delay cell is placed by hand. The path from ``core_rst_n`` through
the handshake gates to ``res_valid`` and ``fill_ready`` keeps a minimum delay
of 9 ps, which the timer counts without the launch clock's latency on the
requirement side and which therefore holds nothing. The form that holds it
changed hold repair and met the routing shorts above, so flat timing reads
``res_valid`` from ``core_rst_n`` at −9.7 ps (pending).

Tile hold buffers
-----------------

The tile's hold buffers came to 2,665 against release 1.3's 1,483; 1,299
of them sit on the adapter's register-to-register paths (198 without
spares). The same flow without the spare stage gave 1,750, and with the
spare gate off the tile's tree 3,000, so the count follows how the tree
builder balances the adapter's gated branches on each placement. The flat
count is 8 × 25,268 + 43,246 = 245,390 placed cells against 237,000
(pending). The spare mix and grid were not cut.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
1752f06 with an empty build folder reached the end of the top's sign-off
after 105 min. Its final DEFs equal those of the scratch build byte for
byte.

.. code-block:: text

   SIGNOFF OPEN lra_tile (not signed off): 27 passed; open: constrained; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL lra_unit (not signed off): 28 passed; failed: levels; open: constrained; not applicable: frozen, antenna, rebuilt, record

``levels`` read the tile's ``--release`` report, which had been run into
the same build while the top was signed off, and which fails on the open
row. With that report moved aside, ``signoff run signoff/lra_unit.toml
--only levels`` reads the tile's own report and gives OPEN. The make target
stopped at the failure, so its remaining steps were run by hand on the same
build: ``make -k checks``, ``make census-tile census-unit hold-causes``,
``make power-reports`` and ``make stream-table``. ``make handoff`` wrote
both levels' views in 2 min at two threads, and the twelve stand-alone
constraint files agree with the project's within 0.001 ps.

Sign-off's figures for the top: setup +55.8 ps at SS, hold +9.8 ps at FF,
shift setup +409.8 ps, worst removal +24.5 ps at FF and +37.7 ps at TT
(the ring reset synchronizer's second stage), recovery +233.8 ps at SS,
static drop 1.24% at ``u_asc_ram``, coverage 100% and 99.5%, mutants 93.3%
and 95%, 8.018 products per lane and cycle. The tile: setup +59.7 ps,
hold +13.6 ps, drop 0.28%, coverage 100% and 100%, mutants 100% and 95%.

``constrained`` reads 8 scan inputs in the tile and 16 ports and scan
inputs in the top as timed in no mode; they follow spare flops, whose
clock pins the sign-off timer reads as tied in shift as well as in func.
``signoff run signoff/lra_tile.toml --release`` on the same build gave
SIGNOFF FAIL with 28 checks passed and only ``constrained`` failed. The
top's ``--release`` run was stopped unfinished: the same row fails it, and
its other checks are those of the run above.

The project's checks on that build: reset four-state, scan shift, SLVT
share (0%), flat clock, workload activity, idle power (3.10 mW idle, 3.5%
of 89.31 mW at full load), the spare reports, the spare fault run, the power
reports and the stream table pass. Flat timing fails only on ``res_valid``:

.. code-block:: text

   flat timing: func   SS  setup        47.2        0.0      0
   flat timing: func   FF  hold         -9.7       -9.7      1
   flat timing: shift  SS  setup       409.1        0.0      0
   flat timing: shift  FF  hold         -0.5       -0.5      1
   clock flat: SS insertion 415.0 ps (limit 595), skew 70.3 ps (limit 100)

A session of the power report's own script, with ``report_power`` on the
spare cells, shows the spare gates' outputs and the spare flops switching
nothing at full load or idle; each spare gate's clock input draws 0.31 to
0.33 uW inside the gate at full load. That session is not part of the
build.

What stays open
---------------

* Flat hold of ``res_valid``: −9.7 ps from ``core_rst_n`` (func) and
  −0.5 ps from its register (shift).
* The flat cell count (245,390 against 237,000).
* Sign-off's ``constrained`` check on the scan inputs after the spare
  flops, whose clock the sign-off timer holds constant in shift (``tool:``
  row). The flow times those hops with ``test_mode`` free.
* The flow's final report of the top reads the stream outputs' hold below
  zero, because of the 48 ps offset that stands for flat timing's later
  reference.
