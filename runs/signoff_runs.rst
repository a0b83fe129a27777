Whole sign-off runs
===================

Two whole sign-off runs were made on the routed block, one dirty and one
after the fixes it called for.

First run, layout r2
--------------------

``signoff run`` on the layout of r2 ended in ``SIGNOFF FAIL`` with 23 checks
passed and six failed::

  FAIL crossings  u_reg_port.reg_rdata[25] (clk_reg) to scan_out[0] (clk_core)
  FAIL slack      hold/shift/FF: -0.12122 ns, u_reg_port.req_wdata[2] -> u_registers.margin[2]/D
                  (152 endpoints); output_hold/shift/FF: -0.012983 ns at scan_out[0];
                  hold/func/FF: -0.00214 ns, scan_in[1] -> u_expansion.operand[6]/SI
  FAIL ir         drop/VDD 3.8839 % (27.2 mV at u_loader.u_st_s0_b0.u_ram)
  FAIL drc        122 of M6.W.2, 17 of V7.M7.EN.1
  FAIL sdc        scan_in and scan_out have no budget in functional mode
  ERROR record    runs/signoff.csv has no row yet

Every other check passed on it, among them equivalence with the RTL, LVS,
the bench on both netlists from random starts, coverage and mutants.

Fixes, each recorded in the run it belongs to:

* Chain 0 ends on a ``clk_reg`` flop, so ``scan_out[0]`` now counts from
  ``clk_reg`` in both modes (crossings and the output hold in shift).
* The shift mode is timed and repaired in the flow, and ``clk_reg`` is
  delayed to match ``clk_core`` (``clock_tree_hold.rst``).
* The power grid was redesigned (``ir_drop.rst``), with M8 straps narrow
  enough for the M6 width rule.
* The scan ports get a functional-mode budget of a fifth of the core period
  in the sign-off configuration; the specification gives them a budget only
  in shift.

Second run, layout r5 (commit 934db09)
--------------------------------------

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 131 of the die's 651 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  figures: setup_slack_ns=0.025179 hold_slack_ns=0.008639 power_mw=165.082
           die_area_um2=63099.4 synth_cells=65957 bench_cycles_per_step=160
  SIGNOFF PASS beam_decoder: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

It ran in 44 minutes with eight cores. The figures were recorded in
``runs/signoff.csv``. Things the run states that it left out or estimated:
DRC on a sample of 131 windows out of 651, no antenna rules in the kit, the
SRAMs as black boxes with typical-only timing views, and macro power from
the specification's estimates. The project's own checks (layout targets,
scan shift through every chain, equivalence proof, four-state reset run)
passed on the same layout.

Third run, layout r6 (commit d426b27)
-------------------------------------

The closing layout: the RTL with clock gates on every enabled register
group, the spare cells, and the ECO stage after routing. ``signoff run
--record -j 8`` on it, from the working tree of 5b3a2f9 (the views of that
layout committed, the held-register row gone from the pending list)::

  PASS  rebuilt      6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
  PASS  drc          3 of 3 items passed
        note: the deck ran on 131 of the die's 651 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  figures: bench_cycles_per_step=160 synth_cells=66455 die_area_um2=63099 core_area_um2=61997
           cell_area_um2=12452 wire_length_um=1.1609e+06 power_mw=165.52 period_ns=0.8333
           setup_slack_ns=0.046065 hold_slack_ns=0.010072 timed_endpoints=65585 exceptions=10
           excepted_endpoints=370 max_delays_ns=0.8333
  SIGNOFF PASS beam_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

It ran in 74 minutes with eight cores, while three DRC draws ran beside it
(``drc_draws.rst``). The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 (934db09)
     - r6 (d426b27)
   * - setup slack, SS (ps)
     - +25.2
     - +46.1
   * - hold slack, FF, both modes (ps)
     - +8.6
     - +10.1
   * - workload power (mW)
     - 165.1
     - 165.5
   * - static drop VDD / VSS
     - 1.08% / 1.20%
     - 1.09% / 1.08%
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 100%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - die area (locked goal, at most 63,100 um2)
     - 63,099 um2
     - 63,099 um2

The worst setup path is the list insert (``u_sort.out_cand[94]`` to
``u_list.g_bank[13].payload_q[45]``), a single cycle with no exception. The
worst hold at FF is ``u_expansion.front_margin[11]`` to
``hyp_margin[11]``, at the ECO stage's margin. Both margins are at or above
r5's. The chip's top sees a block's internal hold a few picoseconds worse
than the block alone, so the block keeps that margin. The
project's own checks passed on the same layout: layout targets with the
held-register check, their 31 faulty layouts and 4 faulty netlists, the
scan shift through all 16 chains, the equivalence proof (44 s), the
four-state reset run and the views against the block.

Release 1.1, run r7
-------------------

The whole sign-off of release 1.1's configuration ran once with
``--record`` on the layout of the metal-only stage, so that the release run
finds rows of its name in ``runs/signoff.csv``:

::

   signoff run signoff/beam_decoder_1_1.toml --record -j 8
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beam_decoder-1.1: 30 passed; not applicable: antenna, levels, faults, record

A first start of the same run was killed by the kernel for lack of memory
54 minutes in, while three DRC draws and the stage's eight timing sessions
ran beside it. The second ran with the DRC draws alone beside it and took 69
minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r6)
     - Release 1.1 (r7)
   * - setup slack, SS (ps)
     - +46.07
     - +46.01
   * - hold slack, FF, both modes (ps)
     - +10.07
     - +10.02
   * - workload power (mW)
     - 165.52
     - 165.52
   * - static drop VDD / VSS
     - 1.09% / 1.08%
     - 1.09% / 1.08%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100% (669 lines, 181 branches)
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - synthesised cells
     - 66,455
     - 66,176 (the patched RTL's own synthesis)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 45

Both margins shrank by about 0.05 ps on the same paths as release 1.0's,
which the change does not touch; the new flag wires add coupling to the
nets they cross, clock nets among them (``runs/metal_eco_1_1.rst``). The
patched RTL's own synthesis has 279 cells fewer than release 1.0's. It is
only the reference of the equivalence proof, since the layout keeps
release 1.0's cells. The sign-off's ``frozen`` check counts 45 rerouted
nets, one more than the stage's own count of 44, which compares a
signature of each net's wires; the difference was not traced.
