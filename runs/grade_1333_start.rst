1.333 GHz grade: release 1.1 at 750 ps
======================================

Before any change for the grade, we timed release 1.1's final layout with the
grade's functional constraints (``constraints/beam_decoder_1333.sdc``: the
core clock at 750 ps, everything else as at 1.2 GHz). The parasitics are those
that release 1.1's own timing extracted from its final DEF, and the session
held the SS corner alone with propagated clocks, as sign-off does. ``make
g1333-start-table`` repeats it (``flow/grade_start_table.tcl`` lists every
failing endpoint with the cells of its worst path, ``flow/grade_start_table.py``
sorts them by class). Run g0 of the runs table, on commit e56ad3c.

Failing setup endpoints at SS
-----------------------------

================  =========  ============  ============
Class             Endpoints  Worst (ps)    TNS (ps)
================  =========  ============  ============
list insert       2,728      -41.5         -28,513
candidate sort    13         -22.3         -195
expansion         2          -3.6          -5
loader            2          -4.2          -7
traceback         0
register block    3          -21.9         -59
sequencer         5          -24.9         -37
shadow bank       0
ports             1          -45.0         -45
macro pins        0
================  =========  ============  ============

The port is ``sc_ready``, from the core reset synchroniser's second stage
through the reset's buffer tree and the ready gate (``sc_ready = ready_q &
~rst``), six LVT cells. The register block misses on its 32-bit counters, the
sequencer on a context's step gate enable. No macro pin fails. The beam read
does not address the score read directly, since a flop stands between them.

Cells on the worst paths
------------------------

The worst insert path starts at ``u_sort.out_cand[60]`` and ends at
``u_list.g_bank[6].valid_q[2]``: 21 cells, 13 LVT and 8 SLVT. The launching
flop and four of the five broadcast buffers are already SLVT. Of the nine
compare cells (a ripple of AO32, OA332, OA331 and OA222), three are SLVT,
and the pick and select cells (AND2x6, AO32, OR5, OA21) and the list flop are
LVT. Over all 2,728 failing insert paths, 23,474 of the 54,394 cells are SLVT.
Release 1.1's worst path at 833 ps (the same class) spends 61 ps in the
launching flop, 95 ps in the broadcast, 358 ps in the compare, 109 ps in the
pick and 93 ps in the select.

The worst sort path (``u_expansion.grp_cand[21]`` to ``u_sort.out_cand[76]``)
has 19 cells with 4 SLVT. Release 1.1 has SLVT on 6.9% of its cells.

What the grade needs
--------------------

The insert misses by about 42 ps at sign-off with the broadcast already SLVT,
so SLVT alone on the compare cells can give back only part of it. The grade is
synthesised for 750 ps, so that synthesis builds the compare and the sort for
that clock, and the Vt mix, placement and clock tree are judged on that
netlist. The ``sc_ready`` path needs the ready gate near the reset
synchroniser's second stage, or a reset branch of its own.
