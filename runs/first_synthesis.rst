First synthesis and the choice of K
===================================

The first synthesis of the whole RTL at K = 128 (run s1) gave 66,861 cells
and 14,079 registers, with 9,536 um2 of cells beside 28,420 um2 of macros.
It ran at the slow corner with LVT and SLVT cells, registers kept as written
and the units kept as named groups of cells in a flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan's estimate
   * - survivor list
     - 38,032
     - 4,737
     - 36k
   * - shadow bank
     - 10,633
     - 4,784
     - 10k
   * - traceback
     - 4,373
     - 942
     - 8k with loader, stitcher and output
   * - score loader
     - 3,102
     - 1,478
     -
   * - base packer
     - 863
     - 372
     -
   * - expansion
     - 3,739
     - 1,119
     - 6k with the sort
   * - candidate sort
     - 743
     - 151
     -
   * - register block and port
     - 724
     - 211
     - 3k with the sequencer
   * - step sequencer
     - 487
     - 277
     -
   * - buffers at unit borders
     - 4,147
     - 0
     -
   * - synchronisers
     - 12
     - 8
     -

K must be a multiple of 4 from 64 to 128, and the count at the largest K,
128, is already below 80,000, so K = 128 comes nearest and stays. The step
then takes 5K/4 = 160 cycles, which the sustained bench run measures. The
design is neither padded nor cut to move the count.

Only control state, counters, valid bits and handshake flops carry a reset
(review finding 7): the list's 4,737 flops hold 128 valid bits with a reset
and 4,608 payload bits without one.

The shadow is about 101 cells an entry: 37 flops, 37 inverters and 27
multiplexers. It is above the plan's 10k because each ASAP7 flop has only an
inverted output, which takes an inverter to keep the register's polarity.

Later RTL changes (a write register in front of the score macros, the stable
sort) moved the count to 66,023 at commit 071b939.
