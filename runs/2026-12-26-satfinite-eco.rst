Saturating output conversion by ECO (release 1.4)
=================================================

Release 1.4 changes one rule of the tile's output conversion: a finite
result whose biased exponent after rounding is 255 or more becomes 0x7F7F or
0xFF7F, the largest finite BF16 value of its sign, in place of an infinity.
It is the first change made after sign-off, and it is made as an ECO on the
final layouts of release 1.3 (commit 45145c4), which ``make`` rebuilds
unchanged from ``rtl/``, ``model/``, ``tests/cases/`` and the flow. The RTL
and model changes are patches in ``eco/satfinite/`` that the build applies
to copies. Unless a run is named, the figures below come from the scratch
build of the ECO at 8 threads on a copy of the release 1.3 build; the clean
``make signoff`` of release 1.4 repeats them (section Release build).

Base identity
-------------

``eco/satfinite/base_reference.txt`` holds the checksums of both levels'
final netlist and DEF and a digest of each GDS taken from the clean rebuild
of 45145c4 (the release 1.3 build). The digest hashes each cell's shapes per
layer and its instances, sorted, so that the time stamp and the order of the
file do not count. A second, separate build of the same layout has GDS files
that differ as bytes (tile ``c764fd43…`` against ``e3b54124…``) and equal
digests, and a layout XOR of each level against release 1.3's GDS is empty
(35 layers on the tile in 18 s, 47 on the top in 247 s). With the tile's
first logic cell moved by one site, ``make check-base-identity-fault`` sees
the check stop with ``lra_tile/final.def sha256 DIFFERENT`` and the other
five items equal.

Tile patch
----------

The overflow arm of the result multiplexer has no net of its own in the
base netlist: synthesis merged ``exponent_high`` into the arm selects. The
patch generator (``eco/satfinite/tile_patch.py``) simulates the 129 gates
of the cone of the 32 row register inputs that load ``result`` against the
conversion rule, with a Liberty model of each cell, and searches the cone's
181 nets for two whose AND is the overflow select. It finds the inverted
output of the ``lsb_exponent[8]`` register and the net that is high when the
exponent is out of range either way (OR2 ``_26093_``), since a non-negative
L can only overflow and a negative one only underflow. The patch then
forces the exponent's LSB low and the fraction high wherever that select,
with no NaN and no zero, loads a result:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 2 AND5x1
     - overflow select for the batch bits (127:112) and the single-token
       bits (15:0), with !NaN, !zero and the mode
   * - 3 INVx1
     - the mode's inverse from the least loaded copy of the single-token
       register in the cone, and the two selects' inverses
   * - 2 AND2x2
     - exponent LSB (bits 119 and 7) low on overflow
   * - 14 OR2x2
     - fraction bits (118:112 and 6:0) high on overflow

No start cell loses its load, so nothing is swept and the frozen check needs
no ``except``. The generator simulates the patched cone against the new rule
(0 mismatches in 6,000 vectors, 62% of them overflowing). On a copy of the
base netlist with ``_26093_`` changed from OR2 to AND2 it stops with "no pair
of nets gives the overflow select".

Placement and routing
---------------------

Every start cell is locked and the fill is lifted, so the new cells find the
nearest free sites (largest move 5.5 um from the mean of the cells that each
connects). The fill comes back wherever no new cell stands: 82,296 fill
cells keep their names and places, 65 give way and 5 new ones close the
gaps. One round of setup, hold and slew repair runs with every start cell
and net under ``dont_touch``. It sized the selects and rebuilt one inverter
(``eco_rebuffer7``), and all new cells carry the ``eco_`` prefix.

The router moves standing wires to make way, fixed or not, so in a scratch
session from the patched DEF every other net with wires, the clock nets
included, becomes special wiring (25,424 nets, 454,923 shapes), and only the
42 changed nets are routed. The first route left three end-of-line
violations on M2 where a held neighbour (``net1726``, the input of row 6's
multiplexer) hemmed in the pin of ``_11791_``, and the stage then routed
that neighbour again too: clean, 43 nets in all, 4 s. Their wiring is spliced
into the patched DEF.

A level read back from DEF extracts with more via resistance at the pins
than the flow's own database (the first segment of a clock leaf 27.7 against
17.1 ohm, the same shapes and vias), which put the ECO tile's clock insertion
3.5 to 3.6 ps over the base's at every corner in the first attempt, and flat
skew at 98.9 ps. The final database is therefore the base's own with the
patched DEF's changes applied (cells, fill, nets and their wiring).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 21, 0, 0, 0; 43
   * - tile setup at SS, sign-off
     - +69.4 ps
     - +69.3 ps
   * - tile hold at FF, sign-off
     - +13.8 ps
     - +13.8 ps
   * - the 16 patched row register inputs, setup at SS (flow's timer)
     - +129.4 ps (bit 2) to +160.1 ps (bit 119)
     - +67.5 ps (bit 119) to +74.5 ps (bit 116)
   * - the same inputs, hold at FF (flow's timer)
     - +44.0 ps (bit 3)
     - +59.6 ps (bit 3)
   * - tile clock insertion against release 1.3's views
     -
     - within 0.06 ps at SS, 0.04 at TT, 0.03 at FF; abstract equal
   * - tile placed cells
     - 23,938
     - 23,959

The patch costs the row inputs 62 to 94 ps at SS, which the output
conversion's 129 ps of slack left room for, and the tile's worst path is
elsewhere. The flow's own final report of the tile is unchanged (setup
+57.9 ps, hold +15.1 ps).

Top
---

The top's netlist gains one delay cell, ``eco_core_reset_delay``
(HB2xp67), on ``net182861``, the branch of ``core_rst_n`` that reaches only
the two stages of ``u_core_rst_sync``. The port-to-port path to the
handshake outputs and the reset trees keep their cells. It was placed with
every other cell locked (0.2 um from its start), timed with the sign-off
constraints (``sdc/lra_unit_func.sdc``) instead of the flow's, whose
``core_rst_n`` arrives 25 ps later, and routed with the other 47,411 nets
held (2 nets). The top takes the ECO tile's views and GDS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3
     - Release 1.4
   * - removal at ``u_core_rst_sync`` first stage, FF
     - +0.2 ps
     - +32.3 ps
   * - removal, TT
     - +0.3 ps
     - +42.3 ps
   * - removal, SS
     -
     - +65.2 ps
   * - recovery, SS
     -
     - +551.8 ps
   * - register hold at FF
     - +11.6 ps
     - +11.6 ps

The flow's offset on ``core_rst_n`` stays in the base's constraints, so that
release 1.3 rebuilds unchanged. The next full layout of the top must time
the synchronizers without it.

Own checks on the ECO layouts
-----------------------------

``make satfinite-checks`` (scratch build): flat func setup +21.6 ps and hold
+8.9 ps, shift +450.8 and +9.3 ps; flat clock at SS 417.5 ps insertion and
97.1 ps skew, TT 311.9 and 79.7, FF 252.8 and 69.2; stream outputs from the
clock port +25.3 ps (results) and +60.0 ps (fill_ready); standard-cell power
at TT 89.198 mW at full load and 3.116 mW idle (3.5%); every scan chain
shifts; the four-state reset check passes on the patched RTL and the ECO
netlists; SLVT 0%; flat placed cells 236,278 (8 × 23,959 + 44,606).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - fill lifted only in a window of ±3 um by ±0.6 um around each new
       cell
     - a cell in a full window moved 43.7 um
   * - the mode's inverse taken from the single-token register's own pin
     - its rerouted wire beside the register's clock pin moved the earliest
       clock arrival by 1.2 ps at SS (over the 1 ps allowed)
   * - a net and a cell of the same name (``eco_keep_single``)
     - sign-off's netlist reader refused the final netlist
   * - ``[power] workload`` given as the relative case path
     - sign-off names a run by the last part of the path; power and IR
       could not find the run
   * - final database read from the patched DEF
     - clock insertion 3.5 to 3.6 ps over the base's views; flat skew
       98.9 ps, flat func setup +13.9 ps, S3 +17.4 ps
   * - final database from the base's own, with the changes applied
     - the release layout

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
5372117 with an empty build folder took 94 min 47 s. It rebuilt both levels
of release 1.3, whose identity check passed on all six items (the base's
final netlists and DEFs byte for byte, and both GDS digests), ran both
ECOs, signed off both ECO configurations and ran the project's checks on
the ECO layouts. Every figure above came out the same in it. The sign-off
reports give::

  PASS  frozen       6 of 6 items passed, 78 s
  PASS  equiv        5 of 5 items passed, 104 s
  PASS  faults       1 of 1 items passed, 22 s
  SIGNOFF PASS lra_tile_satfinite: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
  PASS  equiv        6 of 6 items passed, 126 s
  PASS  frozen       7 of 7 items passed, 408 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 124 s
  SIGNOFF PASS lra_unit_satfinite: 31 passed; not applicable: antenna, rebuilt, record

and ``make check-base-identity-fault`` on that build ends with::

  moved _21539_ by 54
  identity fault: PASS, the moved cell was found in lra_tile/final.def

The release runs on that build (``signoff run --release -j 4``):
``lra_tile_satfinite`` SIGNOFF PASS, 30 passed (13 min 50 s);
``lra_unit_satfinite`` SIGNOFF PASS, 32 passed (72 min 32 s). ``make handoff`` (1 min 29 s, 2 threads) wrote the views of
release 1.4; the twelve stand-alone SDC comparisons agree to 0.001 ps, the
tile's and the top's LEF equal release 1.3's, and the views' clock
insertion is release 1.3's (top SS 297.9/413.2 ps, TT 217.6/309.0, FF
173.0/250.7; tile SS 135.7/169.4, TT 100.4/127.0, FF 80.5/103.7).

Own checks on bad inputs
------------------------

Each new check of the ECO was run once on a bad input and stopped:

* the patch generator, on the base netlist with ``_26093_`` turned from OR2
  into AND2: "no pair of nets gives the overflow select" (exit 1);
* the view comparison, on the views of the first attempt (database read
  from DEF): "clock insertion differs from the base's by 3.92 ps at most
  (OUTSIDE 1.0 ps)", and on a copy of the ECO's TT view with one insertion
  value raised to 999 ps (exit 1);
* the top's patch generator, on the base netlist with ``rebuffer191784``
  moved onto the synchronizer's branch: "the reset branch net182861 does
  not serve the synchronizer alone: ['rebuffer191784']" (exit 1);
* the identity check, on a base with one tile cell moved (above).

Not checked
-----------

The scratch build's top was signed off only in the logic, timing and levels
groups before the clean build, which then ran the whole sign-off. The top's
layout XOR was seen to come out empty on two equal builds, not seen to
catch a difference; the digest's change on a moved shape was shown on the
tile.
