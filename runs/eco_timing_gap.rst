Setup gap between the ECO stage and sign-off
============================================

On the closing layout the ECO stage read setup +41.8 ps at SS in functional
mode, and the whole sign-off of the same layout read +46.07 ps. Hold agreed.
A metal-only change is judged by timing of this kind, so we traced the
difference before relying on it again.

Every run below timed the released final DEF (sha256 ``193a99aa...``), the
file named in the inputs of the release sign-off, so that sign-off's own
reports could be compared path by path.

Parasitics and layout
---------------------

The layout is not the cause. The SPEF that the stage extracted from its own
DEF before fill and the SPEF that sign-off extracted from the final DEF hold
the same 85,582 nets with the same total capacitance (195.88 pF) and
resistance on every net. Timing the final DEF with the stage's own steps gave
+41.80 ps, the stage's figure, so neither fill nor the stage's incremental
route moves the slack.

Cause
-----

The stage's worst path (``u_sort.out_cand[60]`` to
``u_list.g_bank[6].valid_q[2]``) was compared arc by arc with the same path
in openroad's timer (OpenSTA), which sign-off runs. Clock latencies, CRPR (15.8 ps),
derates and every other arc agreed within 0.05 ps (the two timers split the
clock port's delay differently between the port and the first buffer, with
equal sums). One arc differs by 6.7 ps, through ``u_list._38311_``
(OA332x1)::

   layout tool   0.762  21.072  47.214  598.206 ^ u_list._38311_/Y (OA332x1_ASAP7_75t_L)
   OpenSTA       0.762  21.059  40.559  591.751 ^ u_list._38311_/Y (OA332x1_ASAP7_75t_L)

The net ``u_list._07968_`` drives the A1, B1 and C1 inputs of that gate.
By default the layout tool's timer counts inputs that carry one signal as
switching together, and here that made the rising output of the gate 6.7 ps
slower. OpenSTA takes each arc alone, and the worst of the Liberty
tables for C1 gives 40.58 ps with the 5% late derate, as it reported. With
the layout tool set to time such inputs one by one, its worst setup rose to
+46.23 ps, on the endpoint that sign-off reports
(``u_list.g_bank[13].payload_q[45]``). The remaining 0.16 ps is spread over
many arcs, none more than 0.06 ps.

Such gates are common here. Synthesis ties inputs together on 20,325 of the
81,852 instances (8,935 AO32x1, 7,360 AO332x1 and 2,007 OA332x1 among them),
14,478 of them in the survivor list, so the gap can appear on any list path.

Setup at FF in functional mode differed by 13 ps for a second reason. The
port budgets count from the mean clock arrival of the registers, which the
constraints take when they are read. The stage reads them before the
parasitics and with both corners loaded, so ``sc_ready`` was timed against
``u_shadow.g_links[25].held[0]`` (clock at 161.9 ps at FF) where sign-off
takes ``u_list.g_bank[10].payload_q[115]`` (188.3 ps).

Reduction
---------

Each row changes one factor of the second row, the stage's timing of the
final DEF, in the layout tool unless noted. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup func SS
     - Setup func FF
   * - Stage's own report (its DEF before fill, its SPEF)
     - +41.8
     - +231.3
   * - Stage's steps on the final DEF, sign-off's SPEF
     - +41.80
     - +231.28
   * - Test inputs held by the constraints, as sign-off holds them
     - +41.80
     - +231.28
   * - SS and functional mode alone in the session
     - +41.80
     -
   * - Sign-off's Liberty set, SS and functional mode alone
     - +41.80
     -
   * - Parasitics read before the constraints
     - +41.80
     - +225.37
   * - Tied inputs timed one by one
     - +46.23
     - +231.28
   * - OpenSTA, one corner, parasitics before and after the constraints
     - +46.07
     - +244.29
   * - Sign-off
     - +46.07
     - +244.29

Fix
---

``flow/metal_eco_timing.tcl`` times a DEF for the metal-only stage. It
extracts the DEF once, with the platform's via resistances, and then times
each mode at SS and FF in an openroad session of its own, with one corner
loaded, the parasitics read before and after the constraints, and recovery,
removal and clock gating checks enabled. Its SPEF of the final DEF equals
sign-off's byte for byte, apart from the date line.

It runs in openroad rather than the layout tool for three reasons. Its timer
is the one that sign-off runs, so no setting has to mimic it. The setting
for tied inputs is the layout tool's own, which no script outside ``tools/``
may name. openroad cannot read the layout tool's database, so the script
takes the DEF (``FLOW_IN_DEF``) that the stage writes anyway.

In shift mode the constraints hold ``scan_en`` at 1, which is also the test
enable of every clock gate. With the enable held, OpenSTA passes no rising
edge through the gates and the registers behind them go untimed. A run of
the script with the enable held read setup +7628.8 ps in shift at SS,
against +4780.66 ps at sign-off, whose worst path (``scan_lockup`` to
``u_reg_port.req_wdata[10]``) passes the clock gate
``u_reg_port.u_request_gate``. The script therefore leaves ``scan_en`` free
in shift, as the flow does. Its input has no delay in that mode, so it
starts no path.

Before and after
----------------

Slack in ps on the released final DEF. The stage's figures are those of
``eco.rpt`` after its repair.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Stage, setup / hold
     - Script, setup / hold
     - Sign-off, setup / hold
   * - func SS
     - +41.8 / +27.2
     - +46.065 / +27.174
     - +46.065 / +27.174
   * - func FF
     - +231.3 / +10.0
     - +244.286 / +10.072
     - +244.286 / +10.072
   * - shift SS
     - +4780.8 / +23.8
     - +4780.655 / +23.856
     - +4780.655 / +23.856
   * - shift FF
     - +4850.8 / +10.0
     - +4850.943 / +10.072
     - +4850.943 / +10.072

The script's worst start and end points are sign-off's in all eight checks.
It took about 11 minutes at four threads. The longest step of each session
is reading the constraints (about 2.5 minutes), where the port budgets take
the mean clock arrival. The whole ECO stage, repair included, took 326 s.

Failures and what was not checked
---------------------------------

- The script failed as intended on a missing DEF (exit 1) and on a missing
  shift constraint file (both shift rows written as ``failed``, exit 1).
- An early version crashed (signal 11) reading the worst path's end points
  after ``worst_slack``. It now reads them first.
- The typical corner, which sign-off also times, is not timed by the script.
- Why the two timings agreed within 0.1 ps on the frozen layout was not
  checked, since its database is not kept.
- ``flow/eco.tcl`` is unchanged, so the ECO stage still repairs against the
  layout tool's slower reading of tied inputs. That errs on the safe side
  for setup. Hold moved by 0.03 ps at most here.
- Whether inputs switching together are closer to silicon was not judged.
  Sign-off is the reference.
