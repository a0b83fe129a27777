Runs
====

One row for each run that decided something. Figures at placement use ideal
clocks and placement parasitics, setup at SS (0.63 V, 100 C, 5% OCV, 25 ps
uncertainty) and hold at FF. Overflow is the number of global-routing cell
edges over capacity in a trial global route. The commit is the one whose
files made the run; runs marked "working tree" ran on RTL or scripts that
were later committed in changed form. Records of the runs are the ``.rst``
files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - s1
     - working tree
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 66,861
     - 9,536 + 28,420
     - ``first_synthesis.rst``
   * - p1
     - working tree
     - placement, list free
     - +29.1
     - 0
     - -9.1
     - 113
     - 
     - 77,657
     - 
     - ``list_fence.rst``
   * - p2
     - working tree
     - placement, list fenced at 65%
     - +17.5
     - 0
     - -10.9
     - 11,344
     - 
     - 78,186
     - 
     - ``list_fence.rst``
   * - p3
     - working tree
     - placement, list fenced at 55%
     - -41.9
     - -97
     - -8.8
     - 3,630
     - 
     - 
     - 
     - ``list_fence.rst``
   * - p4
     - 071b939
     - placement
     - +33.4
     - 0
     - -10.1
     - 84
     - 
     - 75,681
     - 12,017 + 28,420
     - ``placed_timing.rst``
   * - r1
     - working tree
     - final, first pass
     - +69.6
     - 0
     - +5.2
     - 0
     - 0
     - 88,555
     - 
     - ``clock_tree_hold.rst``
   * - r2
     - working tree
     - final
     - +24.9
     - 0
     - +1.9
     - 0
     - 0
     - 79,813
     - 
     - ``clock_tree_hold.rst``
   * - r3
     - working tree
     - final
     - +16.4
     - 0
     - +4.1
     - 0
     - 0
     - 79,359
     - 
     - ``clock_tree_hold.rst``
   * - r4
     - working tree
     - final
     - +16.9
     - 0
     - +7.3
     - 0
     - 0
     - 79,431
     - 
     - ``clock_tree_hold.rst``
   * - r5
     - 934db09
     - final, new power grid, frozen outline
     - +17.3
     - 0
     - +9.0
     - 0
     - 0
     - 81,144
     - 12,546 + 28,420
     - ``ir_drop.rst``, ``signoff_runs.rst``
   * - g1
     - d2cbbbc
     - final, clock gates on every enabled register group
     - +35.7
     - 0
     - +7.3
     - 46
     - 0
     - 79,748
     - 12,472 + 28,420
     - ``clock_gating.rst``
   * - r6
     - d426b27
     - final, spare cells, ECO stage (18 hold buffers)
     - +38.7
     - 0
     - +9.9
     - 105
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``spare_cells.rst``, ``eco_stage.rst``, ``signoff_runs.rst``
   * - d1
     - d426b27
     - DRC alone, seed 2, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``drc_draws.rst``
   * - d2
     - d426b27
     - DRC alone, seed 3, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``drc_draws.rst``
   * - d3
     - d426b27
     - DRC alone, seed 4, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``drc_draws.rst``
   * - v1.0
     - f15f202
     - clean checkout, make signoff with --release
     - +46.1
     - 0
     - +10.1
     - 
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``release.rst``
   * - t1
     - 114548b
     - timing of release 1.0's final layout, flow against sign-off: tied
       inputs switching together in the layout tool's timer
     - +46.1
     - 0
     - +10.1
     - 
     - 
     - 81,833
     - 
     - ``eco_timing_gap.rst``
   * - d4
     - 114548b
     - clean clone, make finish: component digest equal to the released base
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``metal_eco_1_1.rst``
   * - e1
     - working tree
     - release 1.1, first metal-only layout (20 spares), sign-off slack alone
     - +46.1
     - 0
     - +1.9
     - 
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``metal_eco_1_1.rst``
   * - e2
     - 30240de
     - release 1.1 with two spare inverters on a scan input (22 spares),
       sign-off slack alone and the stage's own timing
     - +46.0
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``metal_eco_1_1.rst``
   * - r7
     - ec57915
     - release 1.1, whole sign-off with --record: SIGNOFF PASS
     - +46.0
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``signoff_runs.rst``, ``metal_eco_1_1.rst``
   * - d5 to d7
     - 30240de
     - release 1.1, DRC alone, seeds 2 to 4, 131 windows each
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``drc_draws.rst``
   * - c2
     - e24f0c6
     - CI (``.ci/run``, empty ``HOME``) on a clean clone, beside the release
       run at low priority: 27 of 27 checks passed in 5,183 s
     - 
     - 
     - 
     - 
     - 0
     - 81,833
     - 
     - ``release.rst``
   * - v1.1
     - cc9896d
     - clean clone, make signoff in parts: releases 1.0 and 1.1 with
       --release, SIGNOFF PASS for each, and their own checks
     - +46.0
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 12,634 + 28,420
     - ``release.rst``
   * - t2
     - working tree
     - timing of release 1.1's final layout with scan capture as a third
       mode: capture equals shift, hold between the trees met
     - +46.0
     - 0
     - +10.0
     - 
     - 
     - 81,833
     - 
     - ``capture_1_1.rst``
   * - g0
     - e56ad3c
     - release 1.1's final layout timed at 750 ps (starting table): 2,754 failing endpoints, 2,728 of them in the list
     - -45.0
     - -28,861
     - 
     - 
     - 
     - 81,833
     - 
     - ``grade_1333_start.rst``
   * - g1
     - working tree
     - grade, release 1.1's sources synthesised at 750 ps through release 1.0's stages unchanged: met after the ECO stage
     - +21.7
     - 0
     - +10.1
     - 72
     - 0
     - 84,006
     - 
     - ``grade_1333_layout.rst``
   * - g2
     - working tree
     - grade with its own sources and settings: placement +40.3 ps, then the clock tree stage stopped, no tree net within 250 um of an SRAM clock pin
     - +40.3 (placement)
     - 0
     - 
     - 173
     - 
     - 82,566
     - 
     - ``grade_1333_layout.rst``
   * - g3
     - b4b649a
     - grade routed with the SRAM clock search at 320 um; ECO stage to 10 ps of hold
     - +34.9
     - 0
     - +10.2
     - 164
     - 0
     - 90,040
     - 13,323 + 28,420
     - ``grade_1333_layout.rst``
   * - r8
     - b4b649a
     - grade's whole sign-off with --record on g3: SIGNOFF FAIL on goals alone, hold at FF +9.4 ps against the 10 ps goal
     - +35.2
     - 0
     - +9.4
     - 
     - 0
     - 90,040
     - 13,141 + 28,420
     - ``grade_1333_signoff.rst``
   * - g4
     - 43c0b58
     - grade's ECO stage repairs hold to 12 ps on g3's routed layout: 241 delay cells, 482 nets routed again
     - +34.9
     - 0
     - +12.0
     - 164
     - 0
     - 90,268
     - 13,336 + 28,420
     - ``grade_1333_layout.rst``
   * - r9
     - e6ffec3
     - grade's whole sign-off with --record on g4: SIGNOFF PASS, 30 checks
     - +35.2
     - 0
     - +11.3
     - 
     - 0
     - 90,268
     - 13,154 + 28,420
     - ``grade_1333_signoff.rst``
   * - d8 to d10
     - 43c0b58
     - grade's final layout (g4): drc check alone with seeds 2, 3 and 4, each clean; 271 of 651 windows judged with r9's draw
     - 
     - 
     - 
     - 
     - 0
     - 90,268
     - 
     - ``drc_draws.rst``
   * - d11, d12
     - 43c0b58
     - grade's final layout (g4): drc check alone with seeds 5 and 6, each clean; 305 of 651 windows judged by the six draws
     - 
     - 
     - 
     - 
     - 0
     - 90,268
     - 
     - ``drc_draws.rst``
   * - c3
     - deac1a2
     - CI (.ci/run, empty HOME) on a clean clone: 26 of 26 passed in 3,591 s; the grade's final DEF equal to r9's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r10
     - 33ae7cc
     - grade's release run: make signoff from a clean clone; SIGNOFF PASS with --release, 31 checks, every r9 figure again; own checks pass; releases 1.0 and 1.1 rebuilt as released; 9,126 s
     - +35.2
     - 0
     - +11.3
     - 
     - 0
     - 90,268
     - 13,154 + 28,420
     - ``release.rst``
   * - c4
     - d633750
     - CI (.ci/run, empty HOME) on a clean clone, stages asked by content hash and command: 26 of 26 passed in 3,942 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - c5
     - 10dbdb4
     - CI (.ci/run, empty HOME) on a clean clone on a replaced machine: 26 of 26 passed in 3,789 s; the grade's final DEF equal to r9's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r12
     - 10dbdb4
     - release 1.1's whole sign-off again (make signoff-1.1, --release, 10 threads) from an empty build folder: SIGNOFF PASS, 31 checks, every r7 figure again; own checks pass; 4,360 s
     - +46.0
     - 0
     - +10.0
     - 
     - 0
     - 
     - 
     - ``release.rst``
   * - h1
     - 189bde1
     - route stage's repair repeated on both layouts' clock tree stages with the port budgets' reference register chosen before and after the wire estimate (make g1333-port-hold): grade 1,380 hold buffers behind the score ports and 4,603 in all, 957 and 4,214 with the later choice; release 1.0 1,177 and 3,052, 1,186 and 3,062
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``grade_1333_layout.rst``
   * - r13
     - 10dbdb4
     - release 1.0's whole sign-off again (make signoff-1.0, --release, 10 threads) after r12 in the same folder: SIGNOFF PASS, 30 checks, every r6 figure again; own checks pass; 3,620 s
     - +46.1
     - 0
     - +10.1
     - 
     - 0
     - 
     - 
     - ``release.rst``
   * - c6
     - 7f76299
     - CI (.ci/run, empty HOME) on a clean clone: 26 of 26 passed in 3,563 s; the grade's final DEF equal to r9's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - w1
     - 54e2e35
     - release 1.1's workload power split by macro pin, clock tree, registers, logic and hold buffers from run r12's power check (flow/power_split.py): 165.52 mW, of it 67.73 mW in the 21 macro clock pins
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_1_1.rst``
   * - n1
     - efec737
     - release 1.2's first layout at 60% density through the final stage (make r12-finish): routed clean; ECO hold 5.5 to 10.1 ps; 81,323 cells, 3,980 hold buffers, skew 47.9 ps at SS
     - +22.3
     - 0
     - +10.1
     - 
     - 0
     - 81,323
     - 
     - ``release_1_2_layout.rst``
   * - n2
     - efec737
     - signoff --only timing,power on n1 (6 threads, 74 min): 9 checks pass, setup +32.4 ps, hold +10.1 ps at FF in every mode, 109.7 mW
     - +32.4
     - 0
     - +10.1
     - 
     - 
     - 
     - 
     - ``release_1_2_layout.rst``
   * - c7
     - 9a93d39
     - CI (.ci/run, empty HOME) on a clean clone, beside r14: 27 of 29 passed in 3,461 s; release 1.2's layout targets and their bad copies failed on the list order (banks 26 and 27 27.1 um apart, bound 25 um)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2_layout.rst``
   * - r14
     - 9a93d39
     - release 1.2's whole sign-off with --record on n1 (10 threads): SIGNOFF PASS, 30 checks; setup +32.4 ps, hold +10.1 ps, 109.69 mW, IR 1.10%; superseded by n3, whose rows replaced these
     - +32.4
     - 0
     - +10.1
     - 
     - 0
     - 81,323
     - 
     - ``release_1_2_layout.rst``
   * - n3
     - 97cb637
     - release 1.2's layout at 62% density (make r12-finish): list order 22.8 um at most; routed clean; ECO hold 6.9 to 10.1 ps; 80,871 cells, 3,225 hold buffers, skew 24.1 ps at SS
     - +49.5
     - 0
     - +10.1
     - 
     - 0
     - 80,871
     - 
     - ``release_1_2_layout.rst``
   * - r15
     - 97cb637
     - release 1.2's whole sign-off with --record on n3 (8 threads, about 95 min): SIGNOFF FAIL, 29 checks pass, goals fail on hold at FF, +9.8 ps against 10 ps in every mode (rows in tb/pending); setup +59.1 ps, 109.83 mW, IR 1.88% on VSS
     - +59.1
     - 0
     - +9.8
     - 
     - 0
     - 80,871
     - 
     - ``release_1_2_signoff.rst``
   * - c8
     - 97cb637
     - CI (.ci/run, empty HOME) on a clean clone, beside r15 and three DRC draws: 29 of 29 passed in 4,116 s; release 1.2's final DEF and netlist equal r15's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - d13
     - 97cb637
     - drc check alone on release 1.2's final layout, seed 2 (2 threads): pass, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - d14
     - 97cb637
     - drc check alone on release 1.2's final layout, seed 3 (2 threads): pass, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - d15
     - 97cb637
     - drc check alone on release 1.2's final layout, seed 4 (2 threads): pass, 131 windows; with r15's draw 266 of 651 windows judged
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - x1
     - 8c2ad39
     - release 1.2's sources with the RTL part of the reset outputs' mend taken out: bench runs ``base_reset`` and ``reg_reset`` fail ("bs_valid is not low during the core reset", "reg_rdata is 0x000000aa during the register reset"), unit benches of the register block and the base packer fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``reset_outputs_1_2.rst``
   * - n4
     - 58f0911
     - release 1.2's layout with the reset outputs gated and the ECO stage's hold margin at 11 ps (make r12-finish; rebuilt at 8c2ad39 with equal views): routed clean; ECO hold 6.6 to 11.1 ps; 80,549 cells, 3,459 hold buffers, skew 40.9 ps at SS; its own checks pass
     - +19.9
     - 0
     - +11.3
     - 
     - 0
     - 80,549
     - 
     - ``release_1_2_layout.rst``
   * - r16
     - 8c2ad39
     - release 1.2's whole sign-off with --record on n4 (8 threads, 39 min): SIGNOFF PASS, 30 checks; setup +27.0 ps, hold +11.1 ps at FF in every mode, 109.31 mW, IR 1.35% on VDD; 27/30 and 17/20 mutants
     - +27.0
     - 0
     - +11.1
     - 
     - 0
     - 80,549
     - 
     - ``release_1_2_signoff.rst``
   * - c9
     - 8c2ad39
     - CI (.ci/run, empty HOME) on a clean clone, beside r16: 29 of 29 passed in 1,946 s; release 1.2's final DEF and netlist and release 1.0's final DEF equal r16's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2_signoff.rst``
   * - d16
     - 8c2ad39
     - drc check alone on release 1.2's final layout n4, seed 2 (2 threads): pass, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - d17
     - 8c2ad39
     - drc check alone on release 1.2's final layout n4, seed 3 (2 threads): pass, 131 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - d18
     - 8c2ad39
     - drc check alone on release 1.2's final layout n4, seed 4 (2 threads): pass, 131 windows; with r16's draw 265 of 651 windows judged
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc_draws.rst``
   * - r17
     - 4bd2546
     - release run of release 1.2 (make signoff from a clean clone, empty HOME, 57 min): SIGNOFF PASS with --release, 31 checks, every figure of r16 again; its own checks and the releases check pass; final DEF and netlist equal r16's. Two earlier attempts did not count (lock not compared outside the project's folder; the grade's stages raced under -j2, fixed in 6c866f8)
     - +27.0
     - 0
     - +11.1
     - 
     - 0
     - 80,549
     - 
     - ``release.rst``
   * - c10
     - 9414479
     - CI (.ci/run, empty HOME) on a clean clone after the release run: 29 of 29 passed in 1,770 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - e3
     - 6bafa52
     - metal-only change of release 1.0's final layout to release 1.0.1 (reset outputs gated on 46 spares); timed before and after, func SS setup and FF hold
     - +44.2
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 
     - ``reset_outputs_releases.rst``
   * - e4
     - 88ac106
     - metal-only change of release 1.1's final layout to release 1.1.1, timed as e3
     - +36.5
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 
     - ``reset_outputs_releases.rst``
   * - e5
     - 88ac106
     - metal-only change of the grade's final layout to its release 1.1.1, timed as e3 with capture
     - +35.2
     - 0
     - +11.4
     - 
     - 0
     - 90,268
     - 
     - ``reset_outputs_releases.rst``
   * - x2
     - 88ac106
     - bench runs base_reset and reg_reset on the sources of releases 1.0.1, 1.1.1 and the grade's 1.1.1 without the RTL mend (make r101-unmended and the like): both fail on each, with the fault's messages
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
   * - r18
     - 88ac106
     - release 1.0.1's figures written with --record (checks bench, size, placement, routing, slack, power, ir, exceptions, sdc, clocks, constrained, corners, parasitics; 12 threads)
     - +44.2
     - 0
     - +10.0
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
   * - r19
     - 88ac106
     - release 1.0.1's whole sign-off with --release (9 threads, 1,946 s): SIGNOFF PASS, 31 checks; frozen 0 cells changed, 178 nets rerouted; mutants 28/30 and 17/20
     - +44.2
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 
     - ``reset_outputs_releases.rst``
   * - r20
     - 88ac106
     - release 1.1.1's figures written with --record (as r18, 6 threads beside r19)
     - +36.5
     - 0
     - +10.0
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
   * - c11
     - 88ac106
     - CI rehearsal on a clean clone, stopped: the bench of release 1.1.1 and the grade's 1.1.1 failed (release 1.1's copy of the sources, whose cases their bench reads, not made); fixed in 9befa73
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r21
     - 9befa73
     - release 1.1.1's whole sign-off with --release (9 threads): SIGNOFF PASS, 31 checks; frozen 0 cells changed, 181 nets rerouted; mutants 28/30 and 17/20
     - +36.5
     - 0
     - +10.0
     - 
     - 0
     - 81,833
     - 
     - ``reset_outputs_releases.rst``
   * - r22
     - 88ac106
     - the grade's 1.1.1 figures written with --record (as r18 with capture, 6 threads beside r19 and r21)
     - +35.2
     - 0
     - +11.4
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
   * - c12
     - 9befa73
     - CI (.ci/run, empty HOME) on a clean clone, beside r21 and r23: 32 of 32 passed in 1,951 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r23
     - 9befa73
     - the grade's 1.1.1 whole sign-off with --release (10 threads): SIGNOFF FAIL on record alone (steps_per_us, a figure of the goals check, was not recorded by r22); the other 30 checks passed, frozen 0 cells changed, 156 nets rerouted, mutants 28/30 and 17/20
     - +35.2
     - 0
     - +11.4
     - 
     - 0
     - 90,268
     - 
     - ``reset_outputs_releases.rst``
   * - r24
     - 9befa73
     - the grade's 1.1.1 figures written again with --record, r22's checks but power and ir, with frozen and goals (14 threads)
     - +35.2
     - 0
     - +11.4
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
   * - r25
     - 87ce6f5
     - the grade's 1.1.1 whole sign-off with --release again (14 threads): SIGNOFF PASS, 31 checks, record 17 of 17; every figure of r23 again
     - +35.2
     - 0
     - +11.4
     - 
     - 0
     - 90,268
     - 
     - ``reset_outputs_releases.rst``
   * - r26
     - 9befa73
     - make -j2 releases-check from a clean clone (empty build, empty HOME, 14 minutes): releases 1.0, 1.1 and the grade rebuilt to their released digests; releases 1.0.1, 1.1.1 and the grade's 1.1.1 to theirs, with their views equal to the committed ones
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``reset_outputs_releases.rst``
