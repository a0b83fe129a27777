Floorplan and clocking
======================

The block is one flat level. The floorplan follows the data flow from the
north edge, where both streams enter and leave, down through the loader, the
expansion and the survivor list to the backpointer memories on the south edge.
The layout scripts in ``flow/`` build it from the synthesised netlist and find
every macro and pin by query.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 28,420 um2
     - 8 x 33.25 x 46.8 (moves) + 4 x 16.72 x 21.6 (stays) + 2 x 8.36 x
       33.6 (beam) + 5 x 33.25 x 84.0 (backpointer)
   * - cell area at synthesis
     - about 10,000 um2
     - the synthesised netlist, before scan flops, repair and taps
   * - core area
     - about 62,000 um2
     - (cells + macros) / 0.62
   * - core outline
     - about 305 x 203 um
     - 1.5:1 with the long edge north, in whole rows (0.27 um) and sites
       (0.054 um)
   * - die outline
     - core plus 1.08 um on each side
     - room for the pins and the power grid's edge

The outline was fixed at the RTL freeze: a core of 5,647 sites by 753 rows
(304.938 x 203.310 um) inside a die of 307.098 x 205.470 um (63,099 um2). The
floorplan script still computes the outline that its netlist would give and
prints it beside the frozen one. The plan assumed about 13,000 um2 of cells
and a core of 317 x 211 um. Synthesis gave fewer cells, which shrinks the
west gap and the channels between the backpointer macros (see below).

Macros
------

Every fakeram macro has its pins on one edge (M4), the west edge in its own
orientation. Macros are turned so that that edge faces a channel.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Pin edge
   * - slot 0 moves, four ``fakeram7_64x256``
     - west column, bank 0 north and bank 1 south
     - east, across a 20 um channel to the core
   * - slot 1 moves, four ``fakeram7_64x256``
     - east column, the mirror of slot 0
     - west
   * - stays, two ``fakeram7_128x64`` a slot
     - against the north edge beyond each column's channel
     - toward the loader in the north centre
   * - beam, two ``fakeregfile_128x64``
     - back to back in the north centre, under the loader
     - outward, toward the expansion
   * - backpointer, five ``fakeram7_256x256``
     - a row along the south edge between the column channels
     - pairs 0 and 1, 2 and 3 face each other across a channel; 4 faces the
       east column's channel

A soft keep-out of 6 um in front of every pin edge keeps standard cells from
crowding the pin escapes. The columns leave a gap in the middle of the west
edge (about 14 um at the current size) for the register port, both clocks and
both resets.

Pins
----

* North: ``sc_`` and ``bs_`` in the order that ``doc/interface.rst`` freezes,
  spread over the free stretch between the stays macros, on M5.
* West: the register port, resets and clocks in the gap of the west column,
  with the clocks at its centre, on M4.
* South: ``scan_en``, ``scan_mode`` and the 16 chain inputs and outputs, each
  chain's input beside its output, in the two 10 um channels between the
  facing backpointer macros.

Placement
---------

The survivor list and its shadow are placed without a fence. Each list entry
loads from its four upper neighbours and drives its shadow entry, and these
wires order the 32 banks of four entries along the die on their own. A fence
at 65% density cost 40% more wire, an overloaded M6 and 16 ps of slack (see
``runs/``). The floorplan check holds the bank order: consecutive banks must
lie within 25 um of each other.

Power grid
----------

* M1 and M2 rails along the rows.
* M5 straps, 0.12 um on a 10.8 um pitch, join the rails to the upper grid.
  Where rows end in front of a macro's pin edge more than a quarter pitch past
  the last strap, one more M5 pair runs just inside the row ends, because the
  SRAM clock buffers sit there (nine pairs at the frozen outline).
* Over each macro, M5 straps pick up its M4 supply bars: 0.12 um on a 5.4 um
  pitch over the moves and backpointer macros, and 0.216 um on a 2.7 um pitch
  over the stays macros and the beam register files, which draw ten to twenty
  times the core's power per area. The macro halo is 0.1 um north and south,
  so that the straps reach the facing bars of stacked macros.
* M8 straps run with the rails, 0.576 um wide on a 10.8 um pitch. The via
  stacks from M5 leave M6 pads as tall as the M8 strap is wide, and the deck
  allows M6 at most 0.64 um across.
* M9 straps run across them, 1.6 um wide on a 10.8 um pitch. The block is fed
  on M9.
* No signal is routed above M7.

The static drop is judged with the specification's macro powers (4 mW for
each ``fakeram7_256x256`` and 2 mW for each other macro, on top of their
Liberty power) and the block fed over its M9 straps. ``flow/ir_estimate.tcl``
gives the same figure as the sign-off's drop check from a power report, and
rebuilds a trial grid on an existing layout, so that a grid can be judged
without a new flow run.

Clocking
--------

``clk_core`` enters at the west gap and has one tree. The SRAM clock pins
are taken off the net while the tree is built and then hung on buffered
branches from earlier points of it, so that they arrive ahead of the
registers that drive the SRAM inputs. The lead is planned at FF, where hold
binds: 40 to 60 ps there, which is 65 to 120 ps at SS. That meets most of
the macros' 50 ps hold at FF with skew instead of delay cells, and the setup
repair after the tree carries the write side. The two moves macros in the
corners are the exception (about 27 and 38 ps at FF), since no point of the
tree is both early enough and near enough.

``clk_reg`` reaches only the register port and has a tree of its own. In
shift mode both clock ports carry one clock, so nine buffers at the
``clk_reg`` root delay it to the insertion delay of ``clk_core`` (about
300 ps at SS). Without them the shift paths between the domains missed hold
by 118 ps at FF.

The flow repairs setup and hold in both modes after the tree, with the
constraints read again so that the port budgets follow the tree.
``flow/clock_report.tcl`` measures the insertion delay, the skew at the
registers and the SRAM lead. The figures of each run are in ``runs/``.

Scan
----

Every flop is swapped for its scan twin after the floorplan, before placement
timing is judged. Sixteen chains of 891 flops each are stitched by location
in vertical strips after placement. After the tree, each chain is reordered
so that flops on the same clock leaf are neighbours, which took the hold
buffers at the tree from 7,162 to about 1,950. The ``clk_reg`` flops sit at
the tail of chain 0 behind a lockup latch (``scan_lockup``, transparent low,
on the ungated ``clk_core``). No chain ends on a synchroniser's first stage,
because each first stage is followed by its own second stage. ``scan_en``
gets a buffer tree from the timing repair.

Spare cells
-----------

The block carries spare gates so that a later logic fix can be made by a
change of the metal layers alone. ``flow/spares.tcl`` adds them in the chains
stage, after the chains are stitched and before the last legalisation, so no
chain can take a spare flop. Clusters are placed near the centres of an 8 by
5 grid over the core, about 40 um apart. A cluster that does not fit at its
point moves to the nearest free place within 10 um, clear of the macros, the
rows' gaps around them and the keep-outs in front of their pins. Points deep
inside a macro get no cluster. Of the 40 points, 24 carry a cluster, the
survivor list's area included.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the block
     - Inputs tied
   * - ``INVx2``
     - 4
     - 96
     - low
   * - ``NAND2x1``
     - 4
     - 96
     - high
   * - ``NOR2x1``
     - 4
     - 96
     - low
   * - ``AOI22x1``
     - 2
     - 48
     - low
   * - ``AO22x1``
     - 2
     - 48
     - low
   * - ``SDFHx1``
     - 1
     - 24
     - low, clock too
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 48
     -

The 408 gates are 0.5% of the block's cells. The kit has no 2:1 multiplexer,
so ``AO22x1`` with a spare inverter on the select serves as one. The NAND2
inputs are tied high and all others low, so that a NAND2 or NOR2 with one
input rewired is already an inverter. Outputs are left open.

The spares, their tie cells and the tie nets are marked dont_touch, so that
the repairs after the tree and routing neither resize nor remove them. The
spare flop has its clock tied low. A dont_touch flop on a clock net stops the
tree builder, so a spare flop used later must be joined to a clock leaf by the
same metal change. Spares are named by cluster and kind (``spare_7_nand2_1``,
``spare_7_flop``, ``spare_7_tie_high``). The floorplan check counts them and
fails on a spare input that is not on a spare tie cell, a spare output that
drives a cell and a spare on a chain.

Release 1.1 took 22 spares of clusters 4, 6, 19 and 20 (two flops, three
NOR2, four AO22, two AOI22 and eleven inverters), which the
floorplan check then treats as logic (``--used-spares``)
(``runs/metal_eco_1_1.rst``). Releases 1.0.1 and 1.1.1 and the grade's
release 1.1.1 each took 46 more in clusters 2, 4, 5, 6, 12, 18 and 22 for
the reset outputs (34 NOR2 and AOI22, and 12 inverters and NAND2 wired as
inverters), so release 1.1.1 has 68 in use and the others 46; the floorplan
check takes the reports of both changes for release 1.1.1
(``runs/reset_outputs_releases.rst``). The rest and all 24 clusters' tie
cells are left for later changes.

1.333 GHz grade
---------------

The grade is laid out by the same stages with its own constraints and a
settings file, ``flow/settings_1333.tcl``, which ``flow/setup.tcl`` reads
when ``FLOW_SETTINGS`` names it. Release 1.0's values stay the defaults, and
the grade's steps come in through ``flow_hook`` calls in the stages, so
release 1.0 rebuilds to its released component digest with the same scripts.

* Macros. All 19 macros keep release 1.0's places. Each M8 strap ends at its
  outermost via, whose place depends on the macro below, so the columns, the
  backpointer row and the stays macros cannot move without changing the
  abstract. The beam register files could move, but the grade met its clock
  with them where they were, so they stay too. The abstract written from the
  grade's floorplan equals release 1.0's before placement starts
  (``build/g1333/flow/floorplan/abstract.diff``).
* Synchronisers. Each synchroniser's first stage is put beside its second
  after global placement and again after timing repair, before the
  legalisation, so that the metastable node has the shortest wire. The
  second stage stays where placement put it, near its loads. The grade's
  targets hold the gap between the two cells to 2 um (x gap plus y gap
  between their boxes; a scan flop is 1.35 um wide and a row 0.27 um high).
  Releases 1.0 and 1.1 keep their own targets, without this rule.
* Vt. Synthesis and repair choose SLVT where the late paths need it. The
  list's and the shadow's flops stay LVT: SLVT there would shorten the list's
  shift paths and the shadow copy at FF, and a hold buffer on a list D pin
  would sit on the insert path. The settings swap any that a repair made
  SLVT back to LVT after each repair.
* SRAM clocks. Nearly all registers near the north-east moves macro are
  behind clock gates, so the nearest net of the ungated tree lay just beyond
  the 250 um that release 1.0 searches. The grade searches 320 um.

.. list-table:: Synchroniser stages, gap between the cells (um)
   :header-rows: 1

   * - Synchroniser
     - Releases 1.0 and 1.1
     - Grade
   * - ``u_rst_core``
     - 167.9 (119.0 in x)
     - 0.00
   * - ``u_rst_reg``
     - 1.5
     - 0.00
   * - ``u_req_sync``
     - 0.3
     - 0.00
   * - ``u_ack_sync``
     - 6.6
     - 0.00

The SLVT share of the grade's final netlist by unit, from ``make
g1333-targets``, is 28.5% of all 90,268 cells, under the 35% limit. The
list's compare, pick and select cells carry most of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Share of unit
     - Share of block
   * - ``u_list``
     - 36,383
     - 13,229
     - 36.4%
     - 14.7%
   * - top level (repair, hold and clock buffers)
     - 29,556
     - 11,227
     - 38.0%
     - 12.4%
   * - ``u_shadow``
     - 10,375
     - 1
     - 0.0%
     - 0.0%
   * - ``u_expansion``
     - 4,247
     - 544
     - 12.8%
     - 0.6%
   * - ``u_traceback``
     - 3,895
     - 379
     - 9.7%
     - 0.4%
   * - ``u_sort``
     - 716
     - 185
     - 25.8%
     - 0.2%
   * - other units
     - 5,096
     - 175
     - 3.4%
     - 0.2%

Release 1.2
-----------

Release 1.2 is laid out by the same stages with release 1.0's constraints
and its own settings file, ``flow/settings_1_2.tcl``. The macros, pins and
straps keep release 1.0's places, and the abstract written from release
1.2's floorplan equals release 1.0's before placement starts
(``build/r12/flow/floorplan/abstract.diff``).

* SRAM clocks. Each SRAM clock pin is driven by its wrapper's clock gate.
  The gates' clock inputs are taken off the tree while it is built, and each
  gate is sized to ``ICGx5`` and placed at its macro's clock pin, where
  release 1.0 has the ``BUFx12f`` that ends the pin's early branch. An
  ``ICGx2`` into the 25 fF pin would give 90 to 107 ps of slew at typical
  against the 60 ps limit, an ``ICGx5`` about 47 ps. ``flow/sram_gates.tcl``
  then hangs each gate's clock input on a branch whose tap is chosen so that
  the macro pin, through the gate, leads the registers that drive the macro
  by 50 ps at FF, as for release 1.0's pins. The gate's enable is timed at
  the gate's own early clock, and it had 82.1 ps of setup slack at SS after
  the tree (158 ps on the earlier layout of 97cb637).
* Placement. The target density is 62% instead of 60%. At 60% the list's
  tail met the east column of macros and folded, and two neighbouring banks
  stood 27.1 um apart, over the 25 um that the floorplan check allows.
* Synchronisers. As in the grade, each first stage is put beside its second,
  and the targets hold the gap to 2 um.
* Port budgets. The route stage reads the constraints again once the global
  routes are estimated, so that the register from which the port budgets
  count is chosen on a tree with wires.

The SLVT share of release 1.2's final netlist by unit, from ``make
r12-targets`` on the layout of commit 58f0911 (run n4), is 3.7% of all
80,549 cells (release 1.1: 6.9%; release 1.2's earlier layout at 97cb637:
9.3%).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Share of unit
     - Share of block
   * - ``u_list``
     - 34,062
     - 1,780
     - 5.2%
     - 2.2%
   * - top level (repair, hold and clock buffers)
     - 20,903
     - 874
     - 4.2%
     - 1.1%
   * - ``u_traceback``
     - 4,071
     - 88
     - 2.2%
     - 0.1%
   * - ``u_expansion``
     - 4,047
     - 58
     - 1.4%
     - 0.1%
   * - ``u_sort``
     - 720
     - 102
     - 14.2%
     - 0.1%
   * - other units
     - 16,746
     - 70
     - 0.4%
     - 0.1%
