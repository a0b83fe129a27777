Sign-off of release 1.2
=======================

Run r16
-------

We ran release 1.2's whole sign-off with ``--record`` (run r16) on the
layout with the reset outputs gated (run n4, ``runs/release_1_2_layout.rst``
and ``runs/reset_outputs_1_2.rst``), rebuilt from an empty build folder at
commit 8c2ad39, whose RTL and flow equal those of 58f0911 and whose views
came out equal to those committed there. Eight threads, beside release 1.2's
own checks and a CI rehearsal (run c9)::

   signoff run signoff/beam_decoder_1_2.toml --record -j 8

It took 39 minutes and ended ``SIGNOFF PASS``: 30 checks passed, and
``antenna`` (the kit has no antenna rules), ``levels``, ``faults`` and
``record`` do not apply. Its figures replaced run r15's in
``runs/signoff.csv``.

::

   PASS  bench        16 of 16 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 1279 s
   PASS  slack        54 of 54 items passed, 1149 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beam_decoder_1_2: 30 passed; not applicable: antenna, levels, faults, record

The bench and the four-state runs on the synthesised and final netlists
include ``base_reset`` and ``reg_reset``, which the reset outputs' mend
made pass. The goals check found hold at FF +11.1 ps in ``func``,
``shift`` and ``capture``, against the 10 ps that the top's view of the
block assumes; the worst hold path is now ``reg_addr[9]`` to
``u_reg_port.req_addr[9]``. Setup at SS is +27.0 ps, from
``u_expansion.operand[189]`` to ``u_expansion.grp_cand[142]``. The worst
output setup slack at SS is 107.4 ps, at ``sc_ready`` from the core
reset's synchroniser, so the gated ``bs_valid`` meets its 300 ps budget by
at least that.

Figures
-------

==============================  ===========  ===========  ===========
Figure                          release 1.1  1.2, r15     1.2, r16
                                             (n3)         (n4)
==============================  ===========  ===========  ===========
setup at SS, func (ps)          +46.0        +59.1        +27.0
hold at FF, every mode (ps)     +10.0        +9.8         +11.1
power in the workload (mW)      165.5        109.8        109.3
static drop VDD                 1.09%        1.55%        1.35% (9.4 mV)
static drop VSS                 1.08%        1.88%        1.21% (8.5 mV)
cells, synthesised              66,176       66,011       65,931
cells, placed                   81,833       80,871       80,549
wire length (m)                 1.16         1.16         1.14
DRC windows judged in the run   129 of 651   131 of 651   131 of 651
mutants caught, all / control   28/30 17/20  27/30 17/20  27/30 17/20
lines and branches covered      100%         100%         100%
==============================  ===========  ===========  ===========

Release 1.1's figures are those of its record run r7. Timing touching the
SRAMs, the power and the drop rest on typical-only SRAM views and the
specification's macro estimates, and are estimates. The six surviving
mutants are the same six as in run r15 (``tests/README.rst``); mutants 13
and 21 were set aside by the check's rule and redrawn.

The drop is worst on both rails at ``sram_clock_tap_5_020098``, a branch
buffer of an SRAM clock near the die's centre (124.6, 122.9 um), where run
r15 found it at a trunk buffer of the tree nearby. The top's share of the
2% is now 0.65% on ``VDD`` and 0.79% on ``VSS`` (``doc/integration.rst``).
We have not looked at why the drop at the centre fell by 0.67% on ``VSS``
between the two layouts, beyond the tree's new shape there.

Power
-----

Split by ``make r12-power-table`` (``flow/power_split.py`` on the power
check's per-instance output, as for release 1.1 in ``runs/power_1_1.rst``):

==================================  ===========  ===========  ===========
Part (mW)                           release 1.1  1.2, r15     1.2, r16
==================================  ===========  ===========  ===========
macro clock pins, 21                67.73        12.96        12.96
of them moves ``clk``, 8            25.80        5.08         5.08
of them stays ``clk``, 4            12.90        5.08         5.08
of them backpointer ``clk``, 5      16.13        0.27         0.27
of them beam ``rclk`` and ``wclk``  12.90        2.53         2.53
macro signal pins                   0.99         0.81         0.82
macro leakage                       2.45         2.45         2.45
macro estimate                      48.00        48.00        48.00
clock tree                          8.78         8.53         8.16
registers                           15.38        15.40        15.31
logic                               8.69         8.72         8.52
repair buffers                      13.21        12.68        12.70
hold buffers                        0.29         0.28         0.37
total                               165.52       109.83       109.31
==================================  ===========  ===========  ===========

The gates took 54.8 mW off the macro clock pins, as planned (about 54 mW).
Each gated pin now draws in proportion to its clocked cycles: the moves
pins at about 20% of release 1.1's figure, the stays pins 39%, the
backpointer pins 1.7% and the register files' pins about 20%. The 21 gates
themselves draw 0.08 mW.

The power check charges nothing for the macros' bus pins, whose Liberty
gives 0.013 pJ a toggle on every bit. At the workload's toggle rates that
is 14.96 mW in both layouts of release 1.2, 12.92 mW of it on the moves
macros' write data, which idle macros do not hold. Counted, it would put
run r16 at about 124.3 mW, over the 120 mW goal. The goal is met by
sign-off's figure; we have not found whether the check or the macro views
are at fault (``runs/power_1_1.rst``).

Own checks
----------

On layout n4 at commit 8c2ad39: ``make r12-unit``, ``r12-bench``,
``r12-targets`` (held registers 4,805, all listed; SLVT 3.7%; list order
17.8 um at most), ``r12-targets-bad``, ``r12-scan-shift`` (16 chains),
``r12-equiv`` (``EQUIVALENT``), ``r12-bench-xstate`` and
``r12-views-check`` passed (``runs/release_1_2_layout.rst``, "The third
layout"). The CI rehearsal c9 on a clean clone of 8c2ad39 with an empty
``HOME``, beside this run, passed 29 of 29 checks in 32 minutes, and the
final DEF and netlist of release 1.2 it built, and release 1.0's final
DEF, equal those of this run byte for byte.

``make r12-capture-masks`` on n4's netlist, with release 1.1's final layout
made by ``make r11-layout``, found the same 438 flops loaded from the SRAMs
as release 1.1's. Three further DRC draws on n4 (seeds 2 to 4, runs d16 to
d18) were clean, and with this run's own draw judged 265 of the die's 651
windows (``runs/drc_draws.rst``).

Run r15, the layout before
--------------------------

The run before (run r15), on the layout that commit 97cb637 builds (run
n3), eight threads, about 95 minutes, ended ``SIGNOFF FAIL``: 29 checks
passed and the goals check failed on hold at FF, 9.8 ps against 10 ps, in
all three modes.

::

   FAIL  goals        4 of 7 items passed
           fail hold_slack_func_FF_ns: 0.009826 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.009826 (at least 0.01)
           fail hold_slack_capture_FF_ns: 0.009826 (at least 0.01)
   SIGNOFF FAIL beam_decoder_1_2 (not signed off): 29 passed; failed: goals

The worst hold path was inside the shadow bank, from
``u_shadow.g_beam[8].held[12]`` to ``u_shadow.g_beam[7].held[48]``. The ECO
stage had read 6.9 ps before its repair and 10.1 ps after it, and so
stopped. It times both corners in one session, where sign-off times each in
its own; on the first layout (n1, run r14, ``SIGNOFF PASS``) the two agreed
(10.1 ps), on n3 they differed by 0.3 ps. We have not traced the
difference. For n4 the ECO stage repairs hold to 11 ps; it read 11.1 ps
after its repair, and sign-off read the same 11.1 ps.

Three further DRC draws on n3 (seeds 2 to 4, runs d13 to d15) were clean,
and with the run's own draw judged 266 of the die's 651 windows
(``runs/drc_draws.rst``).

Release run
-----------

The release run, ``make signoff`` from a clean checkout of 4bd2546 with
``--release``, passed with every figure of this run again (run r17,
``runs/release.rst``).
