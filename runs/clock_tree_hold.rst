Clock trees and hold at FF
==========================

The plan meets the macros' 50 ps hold at FF with early SRAM clocks rather
than delay cells (review finding 8). Four passes of the flow from placement
to GDS decided how.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - r1
     - SRAM clock pins on early branches, lead aimed at SS
     - 11,723
     - +69.6
     - +5.2
   * - r2
     - lead aimed at FF; chains reordered by clock leaf after the tree
     - 3,654
     - +24.9
     - +1.9
   * - r3
     - shift mode timed and repaired in the flow; ``clk_reg`` delayed to
       match ``clk_core``
     - 3,519
     - +16.4
     - +4.1 (both modes)
   * - r4
     - scan pins moved out of 1 um slits; macro pin edges off the M5 tracks
     - 3,567
     - +16.9
     - +7.3 (both modes)

Figures are the flow's own, with its extraction, at the final stage.

In r1 most hold buffers sat on scan paths: the chains had been stitched by
location before the tree, so consecutive flops often hung on leaves far
apart in the tree, and the shift paths, which have no logic, needed delay.
Reordering each chain by clock leaf after the tree took the buffers at the
tree stage from 7,162 to 1,964. Aiming the SRAM lead at FF, where hold binds,
rather than at SS, kept the lead from costing setup repair on the write
side: 315 SRAM write paths were still repaired after the tree.

The first whole sign-off, on r2, found what the flow did not time: shift
mode. There both clock ports carry one clock, and the ``clk_reg`` tree was
240 ps shorter than ``clk_core``'s, so the handshake buses from the register
port into the core missed hold by 179 ps at SS and 121 ps at FF in shift
(149 endpoints), and ``scan_out[0]``, which chain 0 drives from a ``clk_reg``
flop, missed output hold by 13 ps::

  hold/shift/FF: -0.12122 ns, u_reg_port.req_wdata[2] -> u_registers.margin[2]/D
  output_hold/shift/FF: -0.012983 ns, u_reg_port.reg_rdata[25] -> scan_out[0]

From r3 the flow times the shift constraints in scenes of their own, and
nine buffers at the ``clk_reg`` root bring its insertion delay to 300 ps
against 310 ps for ``clk_core``. ``scan_out[0]`` now counts from
``clk_reg`` in both modes.

Clock figures of r4 at SS: ``clk_core`` insertion 317 ps, skew 32.5 ps (24.1
ps at FF); ``clk_reg`` insertion 300 ps, skew 3 ps; SRAM lead at FF 26 to 58
ps, mean 47 ps; registers on stream and register port paths within -14.6 to
+0.4 ps of their clock's mean arrival.

Not met: the lead of the two corner moves macros (27 and 38 ps at FF, below
the planned 40), which hold repair covers with buffers.
