Tile sign-off pass
==================

After the tile cases for the surviving mutants were added and the tile's
pending rows were removed, the whole sign-off of ``lra_tile`` was run again
with ``--record`` on the same routed database and GDS as the run before
(commit 42c046a for the RTL, cases and bench; the layout is unchanged). The
mutants check now catches 29 of 30 mutants and 19 of 20 in control logic.
The two survivors of the draw are a stall that only delays the adapter
lane's step issue and a clock-gate enable of a register that is always
written before it is read. The interface fixes no cycle for either, so they
stay as listed weaknesses of the bench. The verdict lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  equiv        5 of 5 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  slack        30 of 30 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  routing      5 of 5 items passed, 175 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 334 s
   PASS  power        3 of 3 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  ir           2 of 2 items passed, 421 s
   PASS  drc          3 of 3 items passed, 424 s
   PASS  exceptions   3 of 3 items passed, 552 s
   PASS  clocks       10 of 10 items passed, 552 s
   PASS  constrained  19 of 19 items passed, 552 s
   PASS  sdc          20 of 20 items passed, 553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures went into ``runs/signoff.csv``: setup slack +46.4 ps (func, SS),
hold slack +13.6 ps (FF), 20,699 synthesized cells, 4,660 um² of cells in a
7,121 um² die, 6.55 mW on the batch workload at TT.
