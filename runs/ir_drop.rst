Static IR drop
==============

The first whole sign-off (on layout r2) failed the drop limit of 2% per
rail::

  FAIL ir: drop/VDD 3.88 % (27.2 mV at u_loader.u_st_s0_b0.u_ram (62.68, 193.58))
           drop/VSS 3.22 % (22.5 mV at u_loader.u_st_s0_b1.u_ram)

The block drew 117 mW in the workload, 72 mW of it in macros, with each
stays macro at 5.4 mW. A map of the worst drop in 25 um tiles showed the
stays macros and the beam register files in the north at 21 to 27 mV and the
standard cells in the middle at 10 to 14 mV.

Causes found with an own estimate (``flow/ir_estimate.tcl``, which gives
sign-off's figure to the tenth of a millivolt on the same layout):

* The thin M5 straps (0.12 um) carried the current for up to 10.8 um to the
  nearest M8 strap, and the M8 and M9 straps were 21.6 um apart.
* The small macros draw ten to twenty times the core's power per area, and
  their M5 straps were as thin and sparse as over the large ones.
* The macro halo of 2 um made the straps of stacked macros stop short of the
  facing M4 bars, so one bar of each net in twelve macros had no via.
* Rows that end in front of a macro's pin edge can lie almost a pitch past
  the last core strap, and the SRAM clock buffers sit exactly there.

Fixes: M8 and M9 at 10.8 um, M5 at 0.216 um on 2.7 um over the small
macros, a 0.1 um halo north and south, and one extra M5 pair inside such row
ends.

.. list-table::
   :header-rows: 1

   * - Grid, on layout r2's placement
     - VDD
     - VSS
   * - old
     - 3.88% (27.2 mV)
     - 3.22% (22.5 mV)
   * - new
     - 1.21% (8.4 mV)
     - 1.35% (9.4 mV)

The remaining worst points are clock-leaf buffers in the core at 8 to 9 mV;
the macros are at 5 mV or less. The new grid costs 4.5% of the core's M5
area instead of 3.4%, and the global router's count of cell edges over its
adjusted capacity roughly doubled in the list region (103 to 192), with
detailed routing still clean.

The first sign-off also found 122 markers of M6.W.2 (M6 at most 0.64 um
across) at the M5-to-M8 via stacks, whose M6 pads were as tall as the 1.6 um
M8 straps. The new M8 straps are 0.576 um wide. The 17 markers of V7.M7.EN.1
found there too were judged again on the new grid (see the sign-off excerpt
in the README).
