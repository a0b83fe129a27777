1.333 GHz grade: layout runs
============================

The starting table (``grade_1333_start.rst``) showed release 1.1's layout,
synthesised for 833 ps, missing 750 ps on 2,754 endpoints, the insert by
41.5 ps. The first question was how much of that a netlist synthesised for
750 ps takes back before any change of Vt, placement or RTL. Figures at
placement use ideal clocks; "ECO" is the ECO stage's own timing on the
routed layout, extracted as sign-off extracts it, setup at SS and hold at FF.

Run g1, release 1.0's settings at 750 ps
----------------------------------------

Release 1.1's patched sources were synthesised with the grade's constraints
and taken through release 1.0's stages unchanged, in a scratch folder, with
only the constraints swapped (working tree, before commit ac82b1d).
Synthesis built the compare and the sort for the shorter clock (its own
estimate of the layout missed 750 ps by 11 ps), and repair at placement met
the clock with SLVT on 15.4% of the cells.

======================  =========  ==========  ==========
Stage                   Setup      Hold        SLVT
======================  =========  ==========  ==========
placement               +28.5 ps   (ideal)     15.4%
clock tree              +18.7 ps   +5.6 ps     18.7%
ECO (routed)            +21.7 ps   +10.1 ps
======================  =========  ==========  ==========

The insert and the sort no longer fail. The worst routed path runs in the
expansion (``u_expansion.pick[3]`` to ``read_hyp[16]``). So the grade needed
no RTL change for timing, and neither SLVT beyond what repair chose nor a
move of the beam register files. A copy of the candidate registers for each
list quarter, the RTL change that the plan allowed as a third attempt, was
written and passed the bench and the unit benches, but it is not used, since
the grade met its clock without it.

Run g2, the grade's settings: SRAM clock taps
---------------------------------------------

The grade's own sources (with the drop flags' clock gates) and settings
(synchronisers paired, list and shadow flops held LVT) placed at +40.3 ps
with 25.0% SLVT, since synthesis took a different build this time. The
clock-tree stage then stopped::

   Error: cts.tcl, 69 macro clocks: no tree net within 250.0 um of u_loader.u_mv_s1_b0_h0.u_ram

Nearly all registers around the north-east moves macro are behind clock
gates, and the tree nets of the ungated clock lay just beyond the 250 um
that release 1.0's SRAM clock step searches. In run g1 the same macro had
taken a net 217 um away. The search distance became a setting of the flow
(``macro_clock_reach``), 250 um for release 1.0 and 320 um for the grade.
Release 1.0 was rebuilt with the changed scripts and kept its released
component digest.

Run g3, the grade's layout
--------------------------

Commit b4b649a, ``make g1333-finish``. The SRAM clock leads at FF came out
from 43.1 to 59.1 ps against the planned 50. Every synchroniser's stages
abut (0.00 um between the cells).

======================  =========  ==========  =========  ==========
Stage                   Setup      Hold        SLVT       Cells
======================  =========  ==========  =========  ==========
placement               +40.3 ps   (ideal)     25.0%      82,566
clock tree (repair)     +9.9 ps    +6.1 ps
global route (repair)   +19.9 ps   +10.3 ps
ECO, before             +34.9 ps   +7.7 ps
ECO, after              +34.9 ps   +10.2 ps
final                                          28.6%      90,040
======================  =========  ==========  =========  ==========

The ECO stage added 13 hold buffers (26 nets routed again) and left no
router or antenna violation. The route check against the grade's own keys
passed (``make g1333-check-route``), and so did the layout targets with the
synchroniser rule and the held-register check with release 1.0's list
(``make g1333-targets``).

Hold buffers
------------

The grade carries 4,616 hold buffers against release 1.1's 3,070. The pins
that the hold buffers drive, other than further hold buffers, are sorted
below by kind (a buffer can drive several):

=============================  =========  ===========
Endpoint                       Grade      Release 1.1
=============================  =========  ===========
shadow bank D pins             799        171
loader D pins                  685        494
loader logic inputs            342        78
traceback SRAM inputs          334        223
scan inputs, all units         565        605
list D pins                    0          0
all D pins                     1,835      901
=============================  =========  ===========

On the final layout (run g4 below, 4,844 hold buffers), most of the growth
is at flop data pins in two places, with two different causes.
``make g1333-hold-table`` (``flow/unit_hold.tcl`` and
``flow/unit_hold.py``) times each flop's worst hold path at FF in the shadow
bank, the loader, the traceback and the list on both final layouts (the
grade's, DEF sha256 ``b719f583...``, and release 1.1's, each with its views'
parasitics)
and groups the data pins by where the path starts and by the cells on it other
than hold buffers. Skew is the capturing flop's late clock arrival less the
arrival at the launching flop's output, Required the hold requirement from
the same point, Data the path's delay without its hold buffers (ps, means);
the groups whose buffer counts differ most are shown:

.. code-block:: text

   ===========  ===========  =====================  ======  =====  ========  =======  =====  ========  =====
   Unit         From         Cells                  Layout  Pins   Buffered  Buffers  Skew   Required  Data
   ===========  ===========  =====================  ======  =====  ========  =======  =====  ========  =====
   u_shadow     u_shadow     OAI22x1_L              1.1     76     16        18       -8.6   -9.8      +6.4
   u_shadow     u_shadow     OAI22x1_L              grade   1,580  671       760      -7.8   -8.5      +6.5
   u_shadow     u_shadow     INVxp67_L > AO32x1_L   1.1     3,242  124       152      -6.1   -7.8      +18.6
   u_shadow     u_shadow     INVxp67_L > AO32x1_L   grade   1,745  95        107      -5.5   -5.8      +20.0
   u_shadow     u_list       OAI22x1_L              1.1     53     25        32       -10.5  -9.1      +5.6
   u_shadow     u_list       OAI22x1_L              grade   69     39        40       -9.6   -9.1      +6.7
   u_loader     u_loader     INVxp67_L              1.1     687    271       369      -10.0  -8.5      +9.1
   u_loader     u_loader     INVxp67_L              grade   688    552       982      -3.0   -0.2      +7.9
   u_loader     port         HB1xp67_L              1.1     334    334       1,155    +27.0  +42.9     +11.8
   u_loader     port         HB1xp67_L              grade   335    335       1,359    +26.8  +42.4     +11.8
   u_loader     u_loader     OA332x1_L > INVxp67_L  1.1     235    4         4        -5.6   -6.1      +20.9
   u_loader     u_loader     OA332x1_L > INVxp67_L  grade   314    110       135      -4.7   -2.7      +19.6
   u_traceback  u_traceback  INVxp67_L              1.1     44     3         5        -14.6  -15.4     +8.0
   u_traceback  u_traceback  INVxp67_L              grade   43     18        18       -8.6   -8.9      +8.2
   u_traceback  u_traceback  OAI22x1_L              1.1     58     0         0        -10.9  -19.3     +5.7
   u_traceback  u_traceback  OAI22x1_L              grade   292    4         6        -9.6   -19.0     +5.7
   u_traceback  u_traceback  INVxp67_L > AO32x1_L   1.1     314    2         2        -6.0   -14.1     +18.5
   u_traceback  u_traceback  INVxp67_L > AO32x1_L   grade   87     0         0        -5.1   -14.1     +19.2
   ===========  ===========  =====================  ======  =====  ========  =======  =====  ========  =====

   Hold buffers at these units' data pins: 1.1 1,772, grade 3,462.

- Shadow bank, from its own flops: the grade's synthesis maps 1,580 of the
  shadow's copy multiplexers as one ``OAI22x1`` on the launching flop's
  inverted output, where release 1.1's (the 1.2 GHz synthesis) maps 3,242 of
  them as ``INVxp67`` and ``AO32x1``. The one-cell form has 6.5 ps of data
  delay against 18.6 to 20.0, with the same clock skew, so 671 of its 1,580
  pins take a hold buffer (760 buffers, against 18 in release 1.1). Synthesis
  chooses that form at 750 ps; no Vt or clock tree change is involved.
- Loader, from ``port_beat`` to the skid buffer entries: the cells are the
  same (one ``INVxp67``), but the skid's clock comes later than the
  ``port_beat`` register's. ``make g1333-hold-arrivals`` (``flow/bank_arrivals.tcl``
  with the views' parasitics) gives, at FF, the skid's late arrival less
  ``port_beat``'s early arrival as 32.5 ps in the grade (200.3 less 167.8)
  against 26.5 ps in release 1.1 (186.0 less 159.5). The requirement rises
  by 8.3 ps and 552 of 688 pins take hold buffers (982, against 369).
  ``make g1333-hold-clock`` (``flow/hold_clock_path.tcl``) writes out both
  clock paths of one such path, ``port_beat[0]`` to ``g_skid[0].entry[0]``:
  the two paths share only the root's first two buffers in both layouts, and
  the tree builder put the skid's clock gate behind five trunk buffers in the
  grade against four in release 1.1 (its output at 153.3 against 138.6 ps,
  late at FF). Below the gate both layouts have one buffer and then leaves of
  ``BUFx10`` (32 flops a leaf in the grade, 26 in release 1.1). The
  ``port_beat`` flops sit on a long branch of small buffers in both. The
  grade's tree is the tree builder's own answer to the grade's placement; no
  setting of the grade asks for it.
- The input ports into the loader need the same requirement in both layouts
  (42 ps) at sign-off, yet the grade's repair spends 1,359 buffers on them
  against 1,155, and leaves them 41.1 ps of hold on average against 27.3:
  the route stage saw less hold on them than sign-off does. The cause is the
  register from which the port budgets count ("Hold buffers on the score
  ports" below).

Together these units' data pins carry 3,462 hold buffers in the grade
against 1,772 in release 1.1 (+1,690 of the whole block's +1,774). The list
and shadow clock arrivals are close in both layouts (early at FF: list 168.4,
shadow 167.0 ps in the grade; 160.3 and 157.5 in release 1.1). No hold
buffer sits on a list D pin, so none lengthens the insert.

Hold buffers on the score ports
-------------------------------

The score stream's input budgets count from the clock at the register
nearest the mean clock arrival, which the constraints choose when they are
read. The route stage reads them right after loading the clock tree stage's
database, before any parasitics and with both corners loaded, so its
register is chosen on a tree without wires; sign-off chooses it on the
extracted tree, one corner at a time. The stage's hold repair covers the
shift mode too, in scenes of its own, and so does the trial below.

``make g1333-port-hold`` (run h1, commit 189bde1) reads each layout's clock
tree stage (release 1.1's is release 1.0's), routes it globally and
estimates its wires as the route stage does, and then:

- ``flow/port_hold_stage.tcl`` times the hold at FF of every path from a
  score input into the loader, with the register chosen as the route stage
  chooses it (``flow``) and as sign-off chooses it, after the estimate with
  the FF corner alone (``signoff``);
- ``flow/route_repair_trial.tcl`` repeats the route stage's repair (design
  repair, setup, hold to 10 ps, the grade's hook), with the register chosen
  as the stage chooses it (``flow``) or chosen again after the estimate
  (``estimate``), and counts the hold buffers in the score ports' fanout and
  in the whole block.

.. code-block:: text

   Hold at FF, score ports into the loader, after the clock tree stage and global routing (ps)
   layout   chosen as reference register clock pin                       early  pins    min   mean   <10
   r11      flow      u_shadow.g_links[25].held[0]$_DFF_P_/CLK           180.9   342    6.3   11.1   105
   r11      signoff   u_list.g_bank[31].payload_q[86]$_DFF_P_/CLK        180.3   342    1.6    9.2   217
   g1333    flow      u_shadow.g_beam[34].held[10]$_DFF_P_/CLK           180.8   342    2.9    9.9   180
   g1333    signoff   u_shadow.g_beam[46].held[32]$_DFF_P_/CLK           189.7   342    5.8   15.8     9

   Route stage's repair on global routes, hold buffers
   layout   chosen    reference register clock pin                      ports    all
   r11      flow      u_shadow.g_links[25].held[0]$_DFF_P_/CLK           1177   3052
   r11      estimate  u_list.g_bank[16].payload_q[35]$_DFF_P_/CLK        1186   3062
   g1333    flow      u_shadow.g_beam[34].held[10]$_DFF_P_/CLK           1380   4603
   g1333    estimate  u_shadow.g_beam[53].held[12]$_DFF_P_/CLK            957   4214

The ``flow`` trials give the route stage's own counts exactly (release
1.0's routed database holds 1,177 hold buffers behind the score ports and
3,052 in all; the grade's 1,380 and 4,603), so the trial is the stage's
repair. In release 1.0's layout the register that the stage chooses without
wires sits 0.6 ps from sign-off's choice at FF, and choosing it after the
estimate changes the repair by 9 buffers. In the grade the stage's register,
once wires are estimated, is clocked 8.9 ps earlier at FF than sign-off's,
so the score ports read 5.9 ps less hold on average and 180 of their 342
paths fall under the 10 ps margin against 9. Chosen after the estimate, the
grade's repair would put 957 hold buffers behind the score ports instead of
1,380 (fewer than release 1.0's 1,177) and 4,214 in the whole block instead
of 4,603. That is the cause of the score ports' growth, and of 389 hold
buffers in all.

The grade's layout was not changed for it: it is signed off as it stands
(runs r9 and r10) and meets setup with them (+35.2 ps at SS), and release
1.0's route stage must stay as it is to keep its digest. The remedy for a
later layout of the grade is a hook of its own settings, after the estimate
in the route stage, that reads the constraints again. The ECO stage's 12 ps hold margin (run g4 below) has a
like cause at the register port's inputs: there the register is chosen with
both corners loaded, where sign-off loads one.

Run g4, hold repaired to 12 ps
------------------------------

The grade's first whole sign-off (run r8, ``grade_1333_signoff.rst``) read
9.4 ps of hold at FF on an input of the register port, where the ECO stage
had read 10.2 ps, because the stage times both corners in one session and
its port budgets count from another reference register. The grade's ECO
stage now repairs hold to 12 ps. On run g3's routed layout it added 241
delay cells and routed 482 nets again, with no router or antenna violation.

======================  =========  ==========  ==========
ECO stage               Setup      Hold FF     Cells
======================  =========  ==========  ==========
before                  +34.9 ps   +7.7 ps
after                   +34.9 ps   +12.0 ps    90,268
======================  =========  ==========  ==========

The final layout carries 4,844 hold buffers, 228 more than run g3, all of
them added by this repair. The synchronisers still abut, and SLVT is 28.5%
of the cells.
