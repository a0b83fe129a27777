Layout of release 1.2
=====================

Release 1.2 lays release 1.1's function out anew at 833.3 ps with a clock
gate on every SRAM clock pin (``doc/spec.rst``, "Release 1.2"). The stages
are release 1.0's, run by ``make r12-finish`` on the sources that ``make
r12-src`` patches, with release 1.0's constraints and the settings in
``flow/settings_1_2.tcl``, four threads and eight for routing. Three layouts
were made. The first (run n1, commit efec737) met timing and passed its
whole sign-off, but missed the project's list order check. The second (run
n3, commit 97cb637) differs only in placement density. The third (run n4,
commit 58f0911) lays out the sources with the reset outputs gated
(``runs/reset_outputs_1_2.rst``), with the ECO stage's hold margin at 11 ps,
and is the layout of release 1.2 (below, "The third layout"). Its stages
took about 17 minutes from synthesis to the final database when first run,
and about 10 minutes with the GDS and views when rebuilt from an empty build
folder at commit 8c2ad39, where the views came out equal to those committed
at 58f0911.

What the settings change
------------------------

* Each SRAM clock pin is driven by its wrapper's clock gate. Before the tree
  is built, a hook takes the gates' clock inputs off ``clk_core``, sizes
  each gate to ``ICGx5`` and puts it at its macro's clock pin, in place of
  the ``BUFx12f`` that ended each early branch in release 1.0. After the
  tree, ``flow/sram_gates.tcl`` hangs each gate on a branch from the tree
  net whose arrival puts the macro pin, through the gate, 50 ps ahead of
  the registers that drive the macro's inputs, as ``flow/macro_clocks.tcl``
  does for release 1.0's pins. ``flow/cts.tcl`` calls these hooks only when
  the settings define them, so release 1.0's stages are unchanged.
* The route stage reads the constraints again after the estimate of the
  global routes, so that the port budgets' reference register is chosen on
  a tree with wires, as sign-off chooses it (run h1 in
  ``runs/grade_1333_layout.rst``).
* Each synchroniser's first stage is placed next to its second, as in the
  grade.
* Placement aims at 62% density instead of release 1.0's 60% (below).

The abstract written from the floorplan equalled release 1.0's before
placement started (``build/r12/flow/floorplan/abstract.diff``, empty).

The list order at 60%
---------------------

The first layout, placed at release 1.0's 60%, routed clean and met setup
(+32.4 ps at SS) and hold (+10.1 ps at FF) in its whole sign-off (run r14,
``SIGNOFF PASS``). The CI rehearsal on it (run c7) failed the project's
floorplan check, which holds neighbouring banks of the survivor list within
25 um of each other, since each entry shifts into its neighbour:

::

   list: 32 banks, 393 um through their centres, longest step 27.1 um
   MISS list: banks 26 and 27 lie 27.1 um apart

The list's tail had reached the east column of macros and folded north
(banks 27 to 31 stand within 5 um of one another in x). Its head also
started 10 um further west than in release 1.0. Placed at 62%, each bank is
packed closer and the list fits: 375 um through its centres, longest step
22.8 um, ``CHECK PASS``. The denser placement also gave a better tree and
more setup slack:

===================================  =============  ===============  ==============
Final layout                         release 1.1    1.2 at 60%       1.2 at 62%
===================================  =============  ===============  ==============
setup at SS, layout tool (ps)        38.7           22.3             49.5
``clk_core`` skew SS / FF (ps)       32.0 / 17.3    47.9 / 26.7      24.1 / 15.1
port registers from the mean (ps)    -5.5 / +8.3    -21.6 / +10.6    -12.8 / +5.5
tree buffers, levels                 1,033, 8       884, 9           1,094, 8
cells                                81,833         81,323           80,871
hold buffers                         3,070          3,980            3,225
SLVT                                 6.9%           8.5%             9.3%
===================================  =============  ===============  ==============

The figures are the final stage's report (``report/final.summary``); for
release 1.1 the same report script was run on release 1.0's final database,
whose cells release 1.1 keeps.

Clock tree
----------

The gates' enables had 157.9 ps of setup slack at SS at the clock-tree
stage of run n3, after setup repair, timed at each gate's own early clock
(the stage log's ``settings:`` line; 100.7 ps in run n1). The leads that
the branches reached at FF, from the stage logs:

====================  ===========  ===========
SRAM clock pins       release 1.1  release 1.2
====================  ===========  ===========
beam, 4 pins          45.0-48.6    55.5-60.2
moves, 8 pins         23.5-55.5    16.8-51.4
stays, 4 pins         31.1-49.1    24.6-51.2
backpointer, 5 pins   38.9-66.6    46.5-54.7
====================  ===========  ===========

Seven of the eight moves macros got 4 to 10 ps less lead than in release
1.1, and the two corner ones the least (17.5 and 16.8 ps, against 23.5 and
26.7). For six of them no try of the branch search came within 5 ps of the
target, so each kept the nearest of its tries. We have not traced whether a farther tree
net would have served. Their inputs take hold buffers instead, as planned.

Hold buffers stage by stage
---------------------------

Counted by ``flow/hold_stages.py`` on each stage's DEF, those whose chain
ends on a macro pin apart:

===============  ===========  ===================  ===========  ===================
Stage            release 1.1  of them SRAM inputs  release 1.2  of them SRAM inputs
===============  ===========  ===================  ===========  ===================
placement        235          225                  410          410
clock tree       1,606        225                  1,867        410
global route     3,052        225                  3,202        411
detailed route   3,052        225                  3,202        411
ECO              3,070        225                  3,225        411
final            3,070        225                  3,225        411
===============  ===========  ===================  ===========  ===================

By the unit at the end of each chain, the rows that changed by more than
15 at the final stage:

===========  ==============  ==============  ===========  ===========
Unit         clock tree 1.1  clock tree 1.2  final 1.1    final 1.2
===========  ==============  ==============  ===========  ===========
SRAM inputs  225             410             225          411
u_loader     820             908             1,540        1,325
u_shadow     125             163             382          518
u_expansion  142             160             307          386
u_packer     8               14              47           114
u_sequencer  81              26              186          105
u_traceback  51              25              80           59
===========  ==============  ==============  ===========  ===========

Why the counts move:

* SRAM inputs (+186). Every one is added at placement, before the tree
  exists. There the setup repair also pads hold, and with ideal clocks an
  SRAM input needs 60 ps from the launching clock (50 ps of macro hold and
  10 ps of uncertainty). A probe of the placed database shows such a path,
  ``u_loader.st_write[1]`` to ``u_loader.u_st_s0_b1.u_ram/we_in``, at
  59.0 ps (slack -1.0 ps at FF). The denser placement makes more of these
  paths short. After the tree the leads cover most of the macro hold, so
  many of these buffers are not needed on the final layout; the count does
  not grow after placement. The same happens in release 1.0's flow, which
  is left as it is.
* The loader (-215), the sequencer (-81) and the traceback (-21) need fewer,
  with a tree whose port registers arrive closer to the mean.
* The shadow (+136), expansion (+79) and packer (+67) need more. We have
  not traced these path by path.

Routing and the ECO stage
-------------------------

Detailed routing and the ECO's reroute left no violation and no antenna.
The ECO stage (``eco/eco.rpt``) found hold at 6.9 ps at FF in both modes,
added 23 hold buffers and rerouted 46 nets:

====================  ======  =====
slack (ps)            before  after
====================  ======  =====
setup func SS         57.6    57.6
hold func FF          6.9     10.1
hold shift FF         6.9     10.1
====================  ======  =====

The third layout
----------------

The mend of the reset outputs adds three gates on ``rst`` at the ports and
renames three flops, so the netlist differs from n3's and placement, the
tree and the repairs all came out differently. The ECO stage now repairs
hold to 11 ps, since its session of both corners read 0.3 ps more hold than
sign-off's on n3 (run r15, ``runs/release_1_2_signoff.rst``).

===================================  ==============  ==============
Final layout (``final.summary``)     n3, 97cb637     n4, 58f0911
===================================  ==============  ==============
setup at SS, layout tool (ps)        49.5            19.9
hold at FF, func and shift (ps)      10.1            11.3
``clk_core`` skew SS / FF (ps)       24.1 / 15.1     40.9 / 21.4
port registers from the mean (ps)    -12.8 / +5.5    -14.2 / +1.5
cells                                80,871          80,549
hold buffers                         3,225           3,459
of them on SRAM inputs               411             254
SLVT                                 9.3%            3.7%
list, longest step between banks     22.8 um         17.8 um
===================================  ==============  ==============

The clock tree stage reported a skew of 24.1 ps on ``clk_core``; the final
stage's 40.9 ps is timed with the routed wires. We have not traced which
branches grew. The ECO stage (``eco/eco.rpt``) found hold at 6.6 ps at FF
in both modes, added 52 hold buffers and rerouted 104 nets, with no router
or antenna violation:

====================  ======  =====
slack (ps)            before  after
====================  ======  =====
setup func SS         27.0    26.9
hold func FF          6.6     11.1
hold shift FF         6.6     11.1
====================  ======  =====

Hold buffers by stage (``flow/hold_stages.py``): 261 at placement (254 on
SRAM inputs), 1,525 after the tree, 3,407 after global routing, 3,459 at
the end. By the unit at the end of each chain the loader grew most, from
843 after the tree to 1,979 at the end (n3: 908 to 1,325); the SRAM inputs
fell from 411 to 254. We have not traced the loader's growth path by path;
its port registers sit 14.2 ps ahead of the tree's mean at SS against
12.8 ps in n3.

The SRAM clock gates' leads at FF after the tree, from the stage log, were
42.2 to 46.0 ps on the beam register files, 25.7 to 56.4 ps on the moves
macros, 33.2 to 55.2 ps on the stays macros and 43.7 to 57.3 ps on the
backpointer macros; the gates' enables had 82.1 ps of setup slack there.

On this layout ``make r12-targets`` passed (list 322 um through the banks'
centres, longest step 17.8 um; SLVT 2,972 of 80,549 logic cells; every
synchroniser pair within 0.16 um; 16 chains of 891 to 892 flops; held
registers 4,805 held, 4,805 listed), as did ``r12-targets-bad``,
``r12-scan-shift`` (all 16 chains), ``r12-equiv`` (``EQUIVALENT``),
``r12-bench-xstate`` and ``r12-views-check``, at commit 8c2ad39 (run n4's
checks). In the views check one output, ``reg_rdata[4]`` late at FF, reads
4.09 ps less slack at the top than the clock reconvergence credit explains;
its slack is 5.57 ns, and its time through the model differs by 0.27 ps.
The port now has two launch points, the read data flop and the register
domain's reset flop; we have not traced the difference further.

Not done
--------

* The ECO stage still times both corners in one session. On n1 its hold at
  FF agreed with sign-off's (10.1 ps); on n3 it read 0.3 ps more (run r15),
  so for n4 its margin was raised to 11 ps instead of splitting the
  session.
* The placement-stage hold pass on SRAM inputs was not removed from the
  flow, and no farther tap was tried for the corner moves macros.
