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
