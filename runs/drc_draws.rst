DRC draws on the closing layout
===============================

The sign-off runs the kit's DRC deck on a sample of the die's windows of
about 10 um: 131 of 651 on this die. To judge more of the layout we ran the
drc check alone on the layout of the whole sign-off r6 (commit d426b27)
with three further seeds, each into its own folder:

::

   signoff run signoff/beam_decoder.toml --only drc --seed N --out build/signoff/drc_seedN -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - whole sign-off (default seed)
     - 131
     - pass, 0 violations of 258 rules
     - 70,335 in 16 rules
     - ended 63 min into the whole run
   * - seed 2
     - 131
     - pass, 0 violations
     - 71,352 in 16 rules
     - 91 min at 2 cores
   * - seed 3
     - 131
     - pass, 0 violations
     - 71,298 in 16 rules
     - 93 min at 2 cores
   * - seed 4
     - 131
     - pass, 0 violations
     - 68,366 in 15 rules
     - 91 min at 2 cores

Each draw also held the GDS to the database: no wire, via, pin or cell of
the database was missing from the GDS or different.

``runs/drc_windows.py`` maps each draw's windows from the clipped window
layouts that the check leaves behind, by the centre of their shapes on a
31 by 21 grid. A window whose centre falls into a grid cell already taken
by another counts once, so the counts below are a little under 131. The
four draws together judged about 268 of the 651 windows (41%). Each draw
repeats about 60 windows of each other draw, most of them in the standard
cell area between the macro columns, and the windows over the macros of the
south half and along the edges were seldom drawn. The rest of the die has
not been judged by the deck; the router's own check found no violation
anywhere (``routing`` check of the whole sign-off).

::

   run: 129 windows
   seed2: 130 windows
   seed3: 129 windows
   seed4: 129 windows
   together: 268 of 651 windows

   run (north up, # judged)
   ...........##.##...............
   ....#......#.#....#..#.........
   ..........#..#.#......#........
   ...........#.#....#..#.........
   ....#..#.####....######........
   ....##..##..##....#..#######...
   .....#####..##.....#...#..#....
   ...#...#.#.#.#..#..#......##...
   .....#.#####.#.####.#...#.##...
   .....####.####.##...##....#....
   #...##....#..#.########..####..
   ....##.##........####.#...#....
   ..........#................#...
   ....#....#...............##....
   ...........................#...
   ...#............#..............
   ...............................
   ...............................
   ................#..............
   .....#.........................
   .........................#.....

   seed2 (north up, # judged)
   ........#...##.#...............
   .........#....#..#.#...........
   .........#.....##......#.......
   ..........#.#...#.....#........
   ....##.#..##.#...######..#.#...
   ....#.#####......#...#.####....
   .....#.##...###..#...###..##...
   .....#..#..##.#..##...#..#.....
   ...##.###.##.##..###.....##....
   ...#.##...#..#.##.##..#.#.#....
   .##.###..##.##.#.###..#...##...
   ......#.#.......#...#..#.##....
   .........#...........#....##...
   ...##...................####...
   ...............................
   ....##.........................
   ....#...........#..............
   ........................#......
   ................#..........#...
   ....#..........................
   ...............................

   seed3 (north up, # judged)
   ........##...#.................
   ...........#.###...#...........
   .......#.##.##...#.........#...
   ........###...##.##.#.....#....
   ....#...#######..#####.........
   ....#..#.##.......#.######.....
   ........#####.....#.#..#..#....
   .....#######.##..#..#..##......
   ....##.#.#####....##.#.....#...
   .......#.#..#.#.#.###.#.#..#...
   .....#.##..#.#..#######..###...
   .......##.....#.#.#.######.#...
   ....#........#..........#.#....
   ...#...........................
   ...............................
   ...............................
   ........................#......
   ...............................
   ................#..............
   ...............................
   .........#...............#.....

   seed4 (north up, # judged)
   ..........#..#.....###.........
   ....#....#.#..#................
   ..........##.#.#...............
   .........##..#..#..#...........
   ........##.#.......##.....#....
   ....####.###.#..#.#..######....
   ......##.####.....#.###..##....
   ....#..##.#.#.#..#....#.##.#...
   ....###.##.#.###..###......#...
   ....#.#..#...##.##..###..##....
   .#.#.###.##.##..#....##...#.#.#
   ....#..##..##....#.##....#.....
   .........#...............#.....
   .....#..................##.....
   .........#......#.........#....
   .........................###...
   ...#.............#.............
   ................#..............
   ...............................
   ...............................
   .........#...............#.#...

Release 1.1
-----------

The layout of release 1.1 differs from release 1.0's in the metal of 45
nets. We ran the drc check alone on it with the same three further seeds
(runs d5 to d7, beside the record run r7, whose draw is the default seed),
each into its own folder:

::

   signoff run signoff/beam_decoder_1_1.toml --only drc --seed N --out build/signoff/drc11_seedN -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - whole sign-off r7 (default seed)
     - 131
     - pass, 0 violations of 258 rules
     - 70,367 in 16 rules
     - ended 69 min into the whole run
   * - seed 2
     - 131
     - pass, 0 violations
     - 71,390 in 16 rules
     - 109 min at 2 cores
   * - seed 3
     - 131
     - pass, 0 violations
     - 71,340 in 16 rules
     - 111 min at 2 cores
   * - seed 4
     - 131
     - pass, 0 violations
     - 68,414 in 15 rules
     - 109 min at 2 cores

A seed draws the same windows on both releases, since the die is the same.
``runs/drc_windows.py`` with the 1.1 layout and the metal-only stage's
report lists the windows that hold wires of the nets the stage routed again
(the 42 nets on changed pins and the 2 that the router moved beside them):

::

   $PYTHON_EXE runs/drc_windows.py --def build/r11/flow/final/beam_decoder.def \
     --report build/r11/flow/final/eco.rpt run=... seed2=... seed3=... seed4=...
   rerouted nets: wires in 47 windows, 39 of them judged
   run: 20 of the 47 windows
   seed2: 17 of the 47 windows
   seed3: 24 of the 47 windows
   seed4: 22 of the 47 windows

The eight windows that no draw judged hold parts of the long flag wires and
their repeater taps: column 10 row 19, column 12 row 19 (4 nets), columns 4
and 5 of row 18, column 14 row 18, column 4 row 17 and column 3 of rows 15
and 14, on the grid of 31 by 21 windows with row 0 at the south edge. The
windows around the two flag flops, the repeaters and the read data
registers (column 9 row 18 with 14 nets, column 13 row 18 with 12, columns 1
and 2 of row 10 with 15 and 12) were each judged by at least one draw. The
router reported no violation on the rerouted nets, and the sign-off's
routing check passed on the whole layout.

1.333 GHz grade
---------------

The grade is a new layout on the same die. We ran the drc check alone on its
final layout (run g4) with the same three further seeds (runs d8 to d10),
each into its own folder, beside the record run r9, whose draw is the
default seed:

::

   signoff run signoff/beam_decoder_1333.toml --only drc --seed N --out build/signoff/drc1333_seedN -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - whole sign-off r9 (default seed)
     - 131
     - pass, 0 violations of 258 rules
     - 70,589 in 15 rules
     - ended 76 min into the whole run
   * - seed 2
     - 130
     - pass, 0 violations
     - 72,873 in 15 rules
     - 110 min at 2 cores
   * - seed 3
     - 129
     - pass, 0 violations
     - 70,907 in 15 rules
     - 113 min at 2 cores
   * - seed 4
     - 129
     - pass, 0 violations
     - 70,064 in 15 rules
     - 110 min at 2 cores
   * - seed 5 (run d11)
     - 130
     - pass, 0 violations
     - 70,378 in 15 rules
     - 91 min at 2 cores
   * - seed 6 (run d12)
     - 130
     - pass, 0 violations
     - 71,765 in 14 rules
     - 93 min at 2 cores

``runs/drc_windows.py`` over the first four draws finds 271 of the die's 651
windows judged together, with the same map as release 1.0's draws, since a
seed draws the same windows on the same die. Seeds 5 and 6 (runs d11 and
d12, on the same final layout, DEF sha256 ``b719f583...``, which the
grade's release run rebuilt byte for byte) bring the six draws to 305 of
651::

   $PYTHON_EXE runs/drc_windows.py run=build/signoff/beam_decoder_1333/drc \
     seed2=build/signoff/drc1333_seed2/drc ... seed6=build/signoff/drc1333_seed6/drc
   run: 131 windows
   seed2: 130 windows
   seed3: 129 windows
   seed4: 129 windows
   seed5: 130 windows
   seed6: 130 windows
   together: 305 of 651 windows

Each new draw added about 17 windows that no earlier draw had judged; the
draws keep returning to the standard cell area between the macro columns.
The other 346 windows were not judged on the grade's layout.

Release 1.2
-----------

We ran the drc check alone on release 1.2's final layout (commit 97cb637,
the layout of its whole run r15) with seeds 2, 3 and 4 (runs d13 to d15),
two threads each, beside the whole run::

   signoff run signoff/beam_decoder_1_2.toml --only drc --seed N --out build/signoff/drc12_seedN -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - whole run r15 (default seed)
     - 131
     - pass, 0 violations
     - 74,354 in 15 rules
     - ended 73 min into the whole run
   * - seed 2 (run d13)
     - 131
     - pass, 0 violations
     - 74,511 in 15 rules
     - 103 min at 2 cores
   * - seed 3 (run d14)
     - 131
     - pass, 0 violations
     - 74,614 in 15 rules
     - 106 min at 2 cores
   * - seed 4 (run d15)
     - 131
     - pass, 0 violations
     - 73,007 in 15 rules
     - 101 min at 2 cores

Together the four draws judged 266 of the die's 651 windows::

   $PYTHON_EXE runs/drc_windows.py run=build/signoff/beam_decoder_1_2/drc \
     seed2=build/signoff/drc12_seed2/drc seed3=build/signoff/drc12_seed3/drc \
     seed4=build/signoff/drc12_seed4/drc
   run: 131 windows
   seed2: 130 windows
   seed3: 129 windows
   seed4: 129 windows
   together: 266 of 651 windows

The other 385 windows of release 1.2's layout were not judged by the deck.

On release 1.2's layout with the reset outputs gated (run n4, the layout of
its whole run r16, built at commit 8c2ad39), we ran the same three seeds
(runs d16 to d18), two threads each, one after the other beside the release
run::

   signoff run signoff/beam_decoder_1_2.toml --only drc --seed N --out build/signoff/drc12_seedN -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - whole run r16 (default seed)
     - 131
     - pass, 0 violations
     - 74,124 in 15 rules
     - ended 33 min into the whole run
   * - seed 2 (run d16)
     - 131
     - pass, 0 violations
     - 73,996 in 15 rules
     - 37 min at 2 cores
   * - seed 3 (run d17)
     - 131
     - pass, 0 violations
     - 74,927 in 15 rules
     - 39 min at 2 cores
   * - seed 4 (run d18)
     - 131
     - pass, 0 violations
     - 72,572 in 15 rules
     - 40 min at 2 cores

Together the four draws judged 265 of the die's 651 windows::

   $PYTHON_EXE runs/drc_windows.py run=build/signoff/beam_decoder_1_2/drc \
     seed2=build/signoff/drc12_seed2/drc seed3=build/signoff/drc12_seed3/drc \
     seed4=build/signoff/drc12_seed4/drc
   run: 131 windows
   seed2: 130 windows
   seed3: 129 windows
   seed4: 129 windows
   together: 265 of 651 windows

The other 386 windows of this layout were not judged by the deck.
