Placed timing at the slow corner
================================

Run p4 placed the block from commit 071b939 and timed it at SS with 5% OCV
and 25 ps setup uncertainty, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS at SS
     - +33.4 ps, 0
   * - hold WNS at FF (no hold repair yet)
     - -10.1 ps
   * - cells, without taps
     - 75,681
   * - cell area
     - 12,017 um2
   * - utilisation (cells, taps and macros over the core)
     - 65.2%
   * - SLVT share of instances
     - 14.6%
   * - trial global route
     - 84 cell edges over capacity

The worst paths are the list insert, as the plan expects::

  u_sort.out_cand[58]  -> u_list.g_bank[14].valid_q[2]   +33.4 ps
  u_expansion.grp_cand[94] -> u_sort.out_cand[25]        +39.0 ps

The insert path runs from the sort's output flop through five buffer stages
of the candidate broadcast (fan-out up to 26), a score compare built as a
chain of eight OA332 cells, the select AND that drives 40 multiplexer bits
and a three-level AND-OR, arriving at 750.6 ps against 784.0 ps required.

Fixes made in the RTL while timing was cheap:

* The loader's first version drove the eight moves macros from the skid
  buffer's multiplexer and missed by 245 ps in unit synthesis. A write
  register now sits in front of the macros.
* The shadow's backpointer write was combinational from the traceback's
  conflict query through the sequencer, about 800 ps across three units. It
  is now a flop that samples the hold a cycle ahead (see the specification,
  "Shadow bank").

Not judged yet: the clock tree, hold repair, routed parasitics and the
macros' hold at FF. The worst hold path at FF, -9 ps from the shadow into
the backpointer macro's write data, is the case that the clock plan meets
with early SRAM clocks.
