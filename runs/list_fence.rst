Survivor list without a fence
=============================

The plan keeps the list and its shadow in one fenced region, placed in entry
order, so that the loader and the pins do not pull it apart. We tried that
against a free placement on the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - List placement
     - WNS (ps)
     - Overflow (edges)
     - Wire (m)
   * - p1
     - free
     - +29.1
     - 113
     - 1.33
   * - p2
     - fence at 65% density
     - +17.5
     - 11,344
     - 1.85
   * - p3
     - fence at 55% density
     - -41.9
     - 3,630
     - 1.70

The fence packed the list's 4,737 flops and their nine-way selects tightly,
and every candidate and shift wire then had to cross it on M6, which
overflowed. Wire grew by 40%. In p3 the worst path was no longer the insert
but ``sc_ready``, which ran 150 um from the reset synchroniser at the west
gap to the north edge around the enlarged region.

Without a fence the placer already orders the 32 banks of four entries along
the die, since each entry loads from its four upper neighbours and feeds its
shadow entry. In p1 the path through the bank centres is 327 um long, and no
step between consecutive banks is over 16.7 um. The placement picture shows
the list as one band across the middle of the core with the shadow beside
it.

We kept the free placement. ``flow/check_floorplan.py`` now holds the bank
order in CI: consecutive banks must lie within 25 um of each other, so a
change that scatters the list fails.
