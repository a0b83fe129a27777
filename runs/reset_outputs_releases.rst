Reset outputs in releases 1.0.1 and 1.1.1 and the grade's release 1.1.1
========================================================================

Releases 1.0 and 1.1 and the 1.333 GHz grade kept ``bs_valid``, ``reg_ack``
and ``reg_rdata`` for the first cycle of their domain's reset, since the
three outputs were flops cleared by the synchronous reset, one edge after
the synchroniser raised ``rst`` (``runs/reset_outputs_1_2.rst`` gives the
cause and release 1.2's mend). Each of the three is laid out and in use, so
each gets a metal-only change of its released layout on spare cells, as
release 1.1 was made from release 1.0, and becomes a new release: 1.0.1,
1.1.1 and the grade's release 1.1.1.

The change
----------

The RTL mend is release 1.2's (``release/reset_outputs.patch``): the flops
become ``valid_q``, ``ack_q`` and ``rdata_q``, the block's own logic reads
them, and each port is its flop gated by ``rst``. In all three layouts each
flop drives its port through an inverter on its ``QN`` and a port buffer, so
``flow/eco_reset_outputs.tcl`` moves each port buffer's input to a spare
gate of ``QN`` and ``rst``, a ``NOR2`` or an ``AOI22`` with its inputs
joined in pairs. The inverter keeps its other loads (the packer's load and
gate enables read ``bs_valid``'s, the register port's start term reads
``reg_ack``'s), which is what the patch's renaming does in the RTL. The
script finds every net from the pins of named registers and stops unless
each port is driven by one buffer fed by an inverter on its flop's ``QN``.

Each port takes the free gate that adds the least wire from its flop to the
gate and on to its port buffer. The register port's 33 outputs sit on the
west edge, so their gates spread over the nearest clusters; a cluster that
gates several ports takes ``rst`` through two of its spares wired as
inverters. ``bs_valid`` takes a gate in the cluster beside it.

.. list-table::
   :header-rows: 1

   * - Layout (run)
     - Spares used
     - Gates by cluster
     - Added wire, total and longest (um)
     - Nets changed, rerouted (unchanged pins)
     - Router and antenna violations
   * - 1.0.1 (e3), on release 1.0's final layout
     - 46: 34 gates, 12 as inverters
     - 2, 4, 5, 6, 12: 6 each; 18: 3; 22: 1
     - 4,738; 249.0
     - 129; 172 (43)
     - 0, 0
   * - 1.1.1 (e4), on release 1.1's final layout
     - 46: 34 gates, 12 as inverters
     - 2, 5, 6, 12, 18: 6 each; 4: 3; 22: 1
     - 5,384; 251.2
     - 129; 172 (43)
     - 0, 0
   * - grade's 1.1.1 (e5), on the grade's final layout
     - 46: 34 gates, 12 as inverters
     - 2, 4, 5, 6, 12: 6 each; 18: 3; 22: 1
     - 4,333; 233.9
     - 129; 153 (24)
     - 0, 0

In release 1.1's layout, cluster 4 has three free ``NOR2`` left and
clusters 4 and 6 no free pair of inverters, so the change takes cluster 18
instead and ``NAND2`` cells as inverters there. Each change took under 20
seconds. The router also routed again some nets whose pins did not change
(43 on release 1.0's layout), among them two gated clock nets of the
register block on release 1.0's layout.

Where ``rst`` comes from
------------------------

The first version took ``rst`` for each cluster from the nearest net of the
reset tree. On the grade's layout the net beside ``bs_valid`` is a leaf of
the core reset tree, six buffers deep, which ``rst`` reaches 430 ps after
the synchroniser's clock edge, so the path from the synchroniser to
``bs_valid`` missed its 300 ps output budget at SS (a trial run, not
committed)::

   func ss  -156.4 ps  u_rst_core.rst_n_sync$_DFF_P_/QN -> bs_valid
   ... rebuffer21375/Y (BUFx4f)   764.60
   ... spare_22_aoi22_1/Y         835.23
   ... output19599/Y (HB1xp67)    910.67   required 754.78

Releases 1.0's and 1.1's layouts met it with that rule (+33.8 and
+33.1 ps). The script now takes ``rst`` from the tree's shallowest buffered
nets that carry it, the nearest of those, and never from the synchroniser's
own output. On the grade that is the second inverter of the tree, and the
worst setup path is again the grade's own list path at +35.2 ps. On
releases 1.0's and 1.1's layouts it is the tree's first buffer, whose added
wire slows ``sc_ready``, which shares that buffer: on release 1.1.1 it is
the worst setup path at +36.5 ps, against +46.0 ps before.

Timing of the change
--------------------

Each layout, before and after, extracted once and timed one mode and corner
to a session as sign-off does (``make r101-layout``, ``r111-layout``,
``g111-layout``; slack in ps):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 → 1.0.1
     - 1.1 → 1.1.1
     - grade → grade's 1.1.1
   * - setup, func SS
     - 46.1 → 44.2
     - 46.0 → 36.5
     - 35.2 → 35.2
   * - hold, func FF
     - 10.1 → 10.0
     - 10.0 → 10.0
     - 11.3 → 11.4
   * - hold, shift FF
     - 10.1 → 10.1
     - 10.0 → 10.0
     - 12.0 → 11.6
   * - hold, capture FF
     -
     -
     - 11.3 → 11.4

Hold at FF keeps the 10 ps that the top assumes and moved by at most 0.4 ps
(the grade's shift mode, whose worst hold path is now the scan link from
``u_traceback.stack_move[39][0]`` to ``stack_move[43][0]``; why it moved is
not traced). Each new gate adds delay to its output.

Runs that show the fault
------------------------

Each release's design patch adds ``base_reset`` to its bench. ``make
r101-unmended``, ``r111-unmended`` and ``g111-unmended`` build a copy of the
release's sources with its base's patches and its design patch but without
the RTL mend, run ``base_reset`` and ``reg_reset`` on it, and pass only if
both fail with the fault's own messages (run x2, all three passed)::

   1.0.1  ERROR 26207.616 ns cycle 31424: bs_valid is not low during the core reset
          ERROR 8038.700 ns cycle 9639: reg_rdata is 0x000000aa during the register reset
   1.1.1  ERROR 26207.616 ns cycle 31424: bs_valid is not low during the core reset
          ERROR 8038.700 ns cycle 9639: reg_rdata is 0x000000aa during the register reset
   grade  ERROR 23574.750 ns cycle 31433: bs_valid is not low during the core reset
          ERROR 7258.700 ns cycle 9678: reg_rdata is 0x000000aa during the register reset

With the mend every run of release 1.0.1's bench passes (``make
r101-bench``: eleven runs, ``base_reset`` and ``reg_reset`` among them), and
the unit benches of all three pass with the patch's two changed benches
(``make r101-unit``, ``r111-unit``, ``g111-unit``).

Sign-off
--------

Each release's figures were recorded by a run with ``--record`` over the
checks that give them (``--only bench,size,placement,routing,slack,power,
ir,exceptions,sdc,clocks,constrained,corners,parasitics``, since the
sign-off takes ``--record`` and ``--release`` only in runs of their own),
and then judged by a whole run with ``--release``, one whole run at a time.
Both ran in the project's folder on the build that the commits named below
made; ``make signoff`` from a clean checkout rebuilds the three layouts and
holds them to the digests of these, which ``make releases-check`` from a
clean clone of 9befa73 did (run r26: each base held to its release, the
three final DEFs and netlists and their views equal, 14 minutes).

The grade's first whole run (r23) passed every check but ``record``: the
grade's goal ``steps_per_us`` is a figure of the ``goals`` check, which the
first record run (r22) had left out. Run r24 recorded it with the timing,
``frozen`` and ``goals`` checks, and the whole run was made again (r25).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1.1
     - Grade's 1.1.1
   * - record runs; whole run (commits)
     - r18; r19 (88ac106)
     - r20 (88ac106); r21 (9befa73)
     - r22 (88ac106), r24 (9befa73); r25 (87ce6f5)
   * - verdict of the whole run
     - ``SIGNOFF PASS`` with ``--release``, 31 checks
     - ``SIGNOFF PASS`` with ``--release``, 31 checks
     - ``SIGNOFF PASS`` with ``--release``, 31 checks (run r25; r23 failed only ``record``)
   * - setup at SS, worst (ps)
     - +44.2, ``u_sort`` to a list entry
     - +36.5, ``sc_ready`` (the list path +46.0)
     - +35.2, ``u_sort`` to a list entry
   * - hold at FF, worst (ps)
     - +10.0
     - +10.0
     - +11.4 in func, shift and capture
   * - power in the workload (mW)
     - 165.5
     - 165.5
     - 188.2
   * - static drop VDD, VSS
     - 1.09%, 1.08%
     - 1.09%, 1.08%
     - 1.21%, 1.16%
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 178
     - 0, 0, 0, 0; 181 (against release 1.1)
     - 0, 0, 0, 0; 156 (against the grade)
   * - mutants caught, coverage
     - 28 of 30 and 17 of 20 (release 1.0's five survivors); 100% of lines
       and branches
     - 28 of 30 and 17 of 20 (the same five); 100% of lines and branches
     - 28 of 30 and 17 of 20 (the same five); 100% of lines and branches
   * - DRC
     - clean, 131 of 651 windows
     - clean, 131 of 651 windows
     - clean, 131 of 651 windows

::

   signoff run signoff/beam_decoder_1_0_1.toml --release -j 9      (run r19)
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=165.53 ... setup_slack_ns=0.044247 hold_slack_ns=0.010047 ...
   SIGNOFF PASS beam_decoder-1.0.1: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/beam_decoder_1333_1_1_1.toml --release -j 14   (run r25)
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS beam_decoder_1333-1.1.1: 31 passed; not applicable: antenna, levels, faults
