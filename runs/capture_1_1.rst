Scan capture timed on release 1.1
=================================

Stuck-at capture (``scan_en`` low, ``scan_mode`` high, one pulse of the
tester clock on both clock ports) was not a mode of the constraints of
releases 1.0 and 1.1. The 1.333 GHz grade adds it as a third mode, so we
wrote its constraints (``constraints/beam_decoder_capture.sdc``) and timed
release 1.1's final layout in all three modes before the grade's own layout
exists.

The run took the layout, GDS, synthesised netlist and sources of release 1.1
as built (``build/r11/``), unchanged. Its configuration
(``signoff/beam_decoder_1_1_capture.toml``) is release 1.1's without the
frozen base, goals and views, with the 1.2 GHz limits and a capture clock
and port row holding exactly the grade's locked capture values (10 ns, 10 and
25 ps uncertainty, a fifth of the period at every port). Only the timing
group ran::

   signoff run signoff/beam_decoder_1_1_capture.toml --only timing -j 4 --out build/g1333/cap11

All eight checks of the group passed in 70 minutes, most of it in the
constraint audits at SS::

   PASS  slack        54 of 54 items passed, 1240 s
   PASS  exceptions   3 of 3 items passed, 4217 s
   PASS  constrained  26 of 26 items passed, 4219 s
   PASS  clocks       24 of 24 items passed, 4220 s
   PASS  sdc          30 of 30 items passed, 4221 s
   SIGNOFF PARTIAL beam_decoder-1.1-capture (not signed off): 8 passed; ...

Results
-------

Slack in ps, run t2 (``build/g1333/cap11``). The functional and shift
figures equal those of release 1.1's sign-off.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Setup TT
     - Hold TT
   * - func
     - +46.0
     - +27.2
     - +237.5
     - +10.0
     - +177.8
     - +15.7
   * - shift
     - +4,780.7
     - +23.9
     - +4,850.9
     - +10.0
     - +4,827.7
     - +15.0
   * - capture
     - +4,780.7
     - +23.9
     - +4,850.9
     - +10.0
     - +4,827.7
     - +15.0

Capture's worst setup is the half cycle through the lockup latch
(``scan_lockup/Q`` to ``u_reg_port.req_wdata[10]`` SI), as in shift. Its
worst hold is ``u_expansion.front_margin[11]`` to ``hyp_margin[11]`` at FF
and the read-data crossing at SS and TT.

What capture adds over shift
----------------------------

Nothing on this layout. At each corner shift and capture time the same
32,786 setup and 32,786 hold checks from the same start points. Slack
differs only on 24 to 37 scan-input checks, by at most 2.4 ps (setup, SS),
and on one D hold check by 0.1 ps.

The kit's scan flop explains it. Besides the checks that its Liberty
conditions on SE, the flop carries an unconditional setup and hold check on
D and on SI, and the timer keeps them under any case analysis. Shift has
therefore always timed the functional D paths, those between the two trees
included, with hold against one clock. The enables of the 305 clock gates
are timed in both modes too. ``scan_mode`` is high in both, so the SRAM
enables are constant in both, and the macros' address and data pins and the
flops that load their outputs are timed in both. What capture adds is a
mode whose case analysis is that of the cycle that uses these paths, so their
checks no longer rest on the unconditional arcs alone.

Paths between the trees
-----------------------

Every hold check between the trees is met. At FF, 34 ``clk_reg`` endpoints
have their worst hold path from ``clk_core`` and 28 ``clk_core`` endpoints
from ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Worst path
     - Hold SS
     - Hold FF
     - Hold TT
   * - ``u_registers.rdata_core`` to ``u_reg_port.reg_rdata``, D
     - +23.9
     - +12.3
     - +15.0
   * - ``u_registers.ack_core`` to ``u_ack_sync.meta``, D
     - +39.0
     - +17.6
     - +26.2
   * - ``u_reg_port.req_addr[3]`` to ``u_registers.rdata_core``, D
     - +81.8
     - +26.2
     - +47.6
   * - ``u_reg_port.req_int`` to ``u_req_sync.meta``, D
     - +156.7
     - +64.2
     - +99.4

The worst one at FF, from a report of our own in the same session setup
(``build/g1333/h_cap/cross_FF.rpt``)::

   162.7959 ^ u_registers.rdata_core[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   194.1592 ^ u_registers.rdata_core[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   200.7885 v u_reg_port._062_/Y (NOR2xp67_ASAP7_75t_L)
   139.6255 ^ shift_balance_020187/Y (BUFx4_ASAP7_75t_L)
   172.7370 ^ u_reg_port.reg_rdata[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    12.3315   slack (MET)

The nine ``shift_balance`` buffers at the ``clk_reg`` root put the
``reg_rdata`` flop's clock 9.9 ps after the ``rdata_core`` flop's, so a 38 ps
data path holds with the 10 ps uncertainty. The same paths in shift give the
same figures.

Procedure and fix
-----------------

No hold between the trees is missed, so capture pulses both domains from
one tester clock and release 1.1 needs no change. The procedure and the
flops that the tester must mask are in ``doc/integration.rst`` ("Scan
capture").

A capture of one domain at a time would not cure a miss here. Shift times
the same D checks against one clock, so it would fail them as well unless
it gained exceptions of its own. A miss in the grade's layout must be
repaired there: by the ``clk_reg`` root delay, matched to the grade's own
``clk_core`` insertion, and by hold repair on the read-data and address
paths, which the flow's shift scenes already see.

What was not run
----------------

- Only the timing group ran. Logic, layout, decks and the project checks
  were left out.
- No pattern generator or fault simulation was run, and no simulation
  covers a capture cycle (the scan bench shifts only). The mask list rests
  on the netlist's structure.
- Paths through the SRAMs are estimates, since their timing views are
  typical only.
- The grade's layout does not exist yet. This run judges release 1.1's layout
  with its 1.2 GHz functional clock.

The constraints' two scan-input lines were later written with the port
pattern in braces (``[get_ports {scan_in[*]}]``), since the stand-alone SDC
writer of the hand-off views does not take a bracketed bus pattern bare. The
timer had read the bare form as the same ports: the run's effective
constraints (``build/g1333/cap11/timing/capture/SS/effective.sdc``) carry
the input delays of all 16 ``scan_in`` ports, so the run was not repeated.
