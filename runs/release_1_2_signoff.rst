Sign-off of release 1.2
=======================

We ran release 1.2's whole sign-off with ``--record`` (run r15) on the
layout that commit 97cb637 builds (``runs/release_1_2_layout.rst``, run
n3), eight threads, beside three DRC draws and a CI rehearsal::

   signoff run signoff/beam_decoder_1_2.toml --record -j 8

It took about 95 minutes and ended ``SIGNOFF FAIL``: 29 checks passed and the
goals check failed on hold at FF, 9.8 ps against the 10 ps that the top's
view of the block assumes, in all three modes. The three rows stand in
``tb/pending`` with their figure, so release 1.2 is not signed off. The
figures were written to ``runs/signoff.csv``.

::

   FAIL  goals        4 of 7 items passed
           fail hold_slack_func_FF_ns: 0.009826 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.009826 (at least 0.01)
           fail hold_slack_capture_FF_ns: 0.009826 (at least 0.01)
   SIGNOFF FAIL beam_decoder_1_2 (not signed off): 29 passed; failed: goals

The first layout (run n1, 60% density) had passed every check in its whole
run with ``--record`` (run r14, hold +10.1 ps), and its rows were replaced
by these.

Hold at FF
----------

The worst hold path is inside the shadow bank, from
``u_shadow.g_beam[8].held[12]`` to ``u_shadow.g_beam[7].held[48]``, at
+9.8 ps in ``func``, ``shift`` and ``capture`` alike. The ECO stage had
read 6.9 ps before its repair and 10.1 ps after it, and so stopped. It times
both corners in one session, where sign-off times each in its own; on the
first layout the two agreed (10.1 ps), on this one they differ by 0.3 ps.
We have not traced the difference on this path. The fix for the next
layout is the one planned: time each corner in its own session in the ECO
stage, so that its margin holds at sign-off.

Figures
-------

==============================  ===========  ===========
Figure                          release 1.1  release 1.2
==============================  ===========  ===========
setup at SS, func (ps)          +46.0        +59.1
hold at FF, every mode (ps)     +10.0        +9.8
power in the workload (mW)      165.5        109.8
static drop VDD                 1.09%        1.55% (10.9 mV)
static drop VSS                 1.08%        1.88% (13.2 mV)
cells, synthesised / placed     66,176 /     66,011 /
                                81,833       80,871
wire length (m)                 1.16         1.16
DRC windows judged in the run   129 of 651   131 of 651
mutants caught                  28/30 17/20  27/30 17/20
==============================  ===========  ===========

Release 1.1's figures are those of its record run r7. Timing touching the
SRAMs, the power and the drop rest on typical-only SRAM views and the
specification's macro estimates, and are estimates.

The drop is worst at ``clkbuf_1_0__f_clk_core``, a trunk buffer of the
``clk_core`` tree near the die's centre (130.2, 128.1 um), on both rails.
Release 1.1's worst point was elsewhere; we have not looked at the grid
around this buffer. Both rails stay within the 2% limit, but the top's
share of the drop shrinks to 0.12% on ``VSS`` (``doc/integration.rst``).

Power
-----

Split by ``make r12-power-table`` (``flow/power_split.py`` on the power
check's per-instance output, as for release 1.1 in ``runs/power_1_1.rst``):

==================================  ===========  ===========
Part (mW)                           release 1.1  release 1.2
==================================  ===========  ===========
macro clock pins, 21                67.73        12.96
of them moves ``clk``, 8            25.80        5.08
of them stays ``clk``, 4            12.90        5.08
of them backpointer ``clk``, 5      16.13        0.27
of them beam ``rclk`` and ``wclk``  12.90        2.53
macro signal pins                   0.99         0.81
macro leakage                       2.45         2.45
macro estimate                      48.00        48.00
clock tree                          8.78         8.53
registers                           15.38        15.40
logic                               8.69         8.72
repair buffers                      13.21        12.68
hold buffers                        0.29         0.28
total                               165.52       109.83
==================================  ===========  ===========

The gates took 54.8 mW off the macro clock pins, as planned (about 54 mW).
Each gated pin now draws in proportion to its clocked cycles: the moves
pins at about 20% of release 1.1's figure, the stays pins 39%, the
backpointer pins 1.7% and the register files' pins about 20%. The 21 gates
themselves draw 0.08 mW, and the shorter branches 0.42 mW less than
release 1.1's.

The power check charges nothing for the macros' bus pins, whose Liberty
gives 0.013 pJ a toggle on every bit. At the workload's toggle rates that
is 14.96 mW in release 1.2 as in release 1.1, 12.92 mW of it on the moves
macros' write data, which idle macros do not hold. Counted, it would put
release 1.2 at about 124.8 mW, over the 120 mW goal. The goal is met by
sign-off's figure; we have not found whether the check or the macro views
are at fault (``runs/power_1_1.rst``).

Own checks
----------

On this layout (CI rehearsal c8 on a clean clone of 97cb637, whose final
DEF and netlist equal those of this run byte for byte): layout targets with
the held-register check (4,807 held flops, all listed) and SLVT at 9.3%,
the bad layouts and netlists that must fail them, scan shift through all 16
chains, the equivalence proof, the four-state reset run, and the router's
and timer's results. ``make r12-views-check`` passed on this layout's
views: the models' port timing agrees with the block's within 3 ps, but
for the two reset inputs' bound, which no model carries, and output slack
up to 39.1 ps lower at the top by the clock reconvergence credit, as for
the earlier releases (``runs/views_model.rst``). The capture masks are the
same 438 flops as release 1.1's (``make r12-capture-masks``, run on this
layout's netlist).

Three further DRC draws on this layout (seeds 2 to 4, runs d13 to d15)
were clean, and with the run's own draw judged 266 of the die's 651
windows (``runs/drc_draws.rst``).

Not run
-------

The release run (``make signoff`` from a clean checkout) was not made, and
while the hold rows stand in ``tb/pending`` it would run without
``--release``.
