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

The growth is in the shadow bank: 702 of its 799 chains start at the
shadow's own LVT select cells (``OAI22x1``), against 41 in release 1.1. The
select cells and the list and shadow flops are LVT in both layouts. The
clock trees do not explain it either: at FF the mean early arrival at the
list's flops is 169.4 ps and at the shadow's 167.9 ps in the grade, against
162.2 and 159.4 ps in release 1.1 (sign-off's FF parasitics, one session
each, ``flow/bank_arrivals.tcl``). In the grade, the list outputs that feed
those select cells come more often through repair's buffers, some of them
SLVT, which setup repair put on the list's compare fanout. That this is the
cause was not shown. No hold buffer sits on a list D pin, so none lengthens
the insert.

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
