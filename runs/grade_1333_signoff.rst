1.333 GHz grade: whole sign-off
===============================

Run r8, layout g3
-----------------

``signoff run signoff/beam_decoder_1333.toml --record -j 10`` on the layout
that commit b4b649a builds (run g3) passed 29 checks and failed one, the
grade's goals::

   PASS  slack        54 of 54 items passed
   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  goals        3 of 6 items passed
           fail hold_slack_func_FF_ns: 0.009411 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.009411 (at least 0.01)
           fail hold_slack_capture_FF_ns: 0.009411 (at least 0.01)
   SIGNOFF FAIL beam_decoder_1333 (not signed off): 29 passed; failed: goals

Every setup and hold check met its bar, so the slack check passed, but the
grade's own goal of 10 ps of hold at FF in every mode, which the top's view
of the block assumes, missed by 0.6 ps. The worst path is an input of the
register port::

   Startpoint: reg_wdata[0] (input port clocked by clk_reg)
   Endpoint: u_reg_port.req_wdata[0]$_DFF_P_
   ... input external delay counted from u_reg_port.reg_rdata[21]/CLK (168.4 ps)
   ... capture clock at u_reg_port.req_wdata[10]/CLK 190.3 ps
                                        0.0094   slack (MET)

The port budget counts from the register that the constraints take as the
mean clock arrival. Sign-off chooses it in a session of one corner. The
flow's ECO stage times SS and FF in one session and read 10.2 ps on these
paths, so it added nothing there. The grade's ECO stage now repairs hold to
12 ps (``G1333_ECO_HOLD_MARGIN`` in the Makefile), which covers that gap
with 1.2 ps to spare. On the routed layout it added 241 delay cells and
routed 482 nets again, with no router or antenna violation, and read 12.0 ps
at FF in both modes afterwards. Release 1.0's ECO stage keeps its 10 ps.

The other figures of r8: setup +35.2 ps at SS (func), power 188.2 mW in the
sustained workload, IR drop 1.21% on ``VDD`` and 1.16% on ``VSS``, DRC clean
on the default draw, 28 of 30 and 17 of 20 mutants caught with the same five
survivors as releases 1.0 and 1.1, 100% of lines and branches.

Run r9, layout g4
-----------------

The same command on the layout that commit 43c0b58 builds (run g4, hold
repaired to 12 ps) gave ``SIGNOFF PASS`` with 30 checks; its figures are the
grade's rows of ``runs/signoff.csv`` (commit e6ffec3)::

   PASS  slack        54 of 54 items passed, 3170 s
   PASS  power        4 of 4 items passed, 3623 s
   PASS  sdc          30 of 30 items passed, 5376 s
   figures: bench_cycles_per_step=160 synth_cells=67137 die_area_um2=63099 ... power_mw=188.2
            period_ns=0.75 setup_slack_ns=0.035182 hold_slack_ns=0.011299 ... steps_per_us=8.3333
   SIGNOFF PASS beam_decoder_1333: 30 passed; not applicable: antenna, levels, faults, record

=============================  =========  =========
Figure                         r8         r9
=============================  =========  =========
setup at SS, func (ps)         +35.2      +35.2
hold at FF, every mode (ps)    +9.4       +11.3
hold at SS (ps)                +24.5      +24.5
power, workload (mW)           188.2      188.2
IR drop VDD / VSS (%)          1.21/1.16  1.21/1.16
placed cells                   90,040     90,268
=============================  =========  =========

Capture times the same setup and hold as shift at SS and FF (+4,778 and
+4,862 ps setup, +24.5 and +11.3 ps hold), as it did on release 1.1. The
goals passed: 160 cycles a step, 8.33 steps a microsecond, a die of
63,099 um2, and hold of at least 10 ps at FF in func, shift and capture.

Power in the sustained workload at 750 ps, as the power check splits it,
beside release 1.1's at 833 ps (run r7):

===============  ===========  ===========
Group (mW)       grade, r9    1.1, r7
===============  ===========  ===========
macros           132.3        119.2
clock tree       9.8          8.8
registers        17.9         15.4
logic            28.1         22.2
total            188.2        165.5
of it leakage    2.8          2.6
===============  ===========  ===========

The run took 90 minutes at 10 threads beside three DRC draws and part of a
CI rehearsal; most of the last half hour went to the constraint audits of
the three modes at SS.

Release run r10
---------------

``make signoff`` on a clean clone of commit 33ae7cc rebuilt the same final
layout byte for byte (DEF sha256 ``b719f583cece7f44...``) and ran the whole
sign-off with ``--release``: ``SIGNOFF PASS``, 31 checks, with the 17
recorded figures of run r9 equal again. It took 87 minutes at 8 threads
beside two DRC draws. The grade's own checks and the releases check passed
after it (``runs/release.rst``).
