Metal-only change of release 1.1
================================

Release 1.1 adds the sticky drop flags in ``STATUS`` bits 7:6 and the
revision 0x11 in ``PARAMS`` bits 23:16 to the released layout of release 1.0,
in metal and vias alone. ``make r11-layout`` runs the stage
(``flow/metal_eco.tcl`` with the change in ``flow/eco_release_1_1.tcl``) on
release 1.0's final database as make rebuilds it.

Base
----

The stage first computes a digest of the rebuilt 1.0 layout's components
(name, master, place and orientation of each of the 688,389 components, fill
and spares included, ``flow/base_digest.py``) and stops unless it equals the
released one in ``eco/base.sha256``::

   base_digest: d71441dcca21c790125c0ea57e422f7118544a425b7a5af5fef6dbe592a31600 over 688389 components

The same digest came from a clean clone of commit 114548b rebuilt to its
final layout (``make finish``, run d4), so the flow repeats the released base
exactly at its pinned thread counts. After the change the stage computes the
digest of the 1.1 layout again, and it is the same. ``make r11-base-bad``
moves one spare cell in a copy of the 1.1 layout and the digest check fails
on it, as it must.

The change
----------

Each net is found from a named register's pin where one exists (the open-step
gate's clock, ``cur_drop`` and ``cur_slot``'s next values, the discard flags'
next value, which is the core reset), and otherwise by its name in release
1.0's netlist (the write flag and the STATUS and PARAMS word decodes of the
read multiplexer), with a check of the cell that drives it. The clusters were
chosen by the data flow:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares used
     - Function
   * - 20
     - 133, 184, 10 um from the open-step gate
     - flop, NOR2, AO22, two INV
     - slot 0 flag; the slot's inverse for its drop term
   * - 19
     - 94, 184
     - flop, NOR2, AO22, three INV
     - slot 1 flag; two INV delay its scan input
   * - 6
     - 95, 102
     - four INV
     - a repeater pair on each flag's run to the register block
   * - 4
     - 19, 103, beside the read data registers
     - NOR2, two AO22, two AOI22, two INV
     - STATUS read of the flags into bits 6 and 7; PARAMS bits 16 and 20

A flag's next value is ``(flag and not reset) or (drop and slot match)``: the
NOR of the flop's QN and the reset, ORed in an AO22 with ``cur_drop``'s next
value and the slot term. The flops are clocked by the open-step gate, next to
``cur_drop`` and ``cur_slot``, as in the patched RTL. Their scan enables come
from their neighbours' enable nets. Slot 0's flop joins chain 6 between
``cur_drop`` and ``cur_slot``, slot 1's joins chain 3 between two
``wr_moves_q`` flops, so chains 3 and 6 have 892 flops and the others 891. The
read data's old next values feed both inputs of the AO22 or AOI22 term that
ORs in the new field. The tie nets of the used spares lost every pin of
those spares; the unused spares are as they were.

Every cell was locked while the router worked. Only nets whose pins changed
lost their wires. The stage report (``build/r11/flow/final/eco.rpt``)::

   spares_used 22
   nets_changed 42
   nets_rerouted 44
   nets_rerouted_unchanged_pins 2
   rerouted net9377
   rerouted u_loader._1116_
   base_changes 0
   router_violations 0
   antenna_violations 0
   seconds 21

The router also rerouted two nets beside the new wires whose pins did not
change (a loader select net and a scan link), which the report lists.

Timing
------

After the change the stage extracts and times both modes at SS and FF, on
release 1.0's final layout (before) and on the 1.1 layout (after), each
corner in an OpenROAD session of its own (``flow/metal_eco_timing.tcl``,
about 11 minutes for the two layouts side by side). Its figures equal the
sign-off's slack check on release 1.0's layout (``runs/eco_timing_gap.rst``)
and on the 1.1 layout::

   slack_ps               before    after
   setup func ss            46.1     46.0
   hold func ss             27.2     27.2
   setup func ff           244.3    237.5
   hold func ff             10.1     10.0
   setup shift ss         4780.7   4780.7
   hold shift ss            23.9     23.9
   setup shift ff         4850.9   4850.9
   hold shift ff            10.1     10.0

Setup at FF in functional mode fell by 6.8 ps, on the same path from the
core reset synchroniser to the port ``sc_ready``. Port budgets count from the
clock at the register nearest the mean clock arrival, and the new flops and
wire loads shift that mean, so the reference can move by a few picoseconds.
Which register the timing took as reference was not traced. The path keeps
237 ps.

The sign-off's slack check, run alone on each layout, timed both modes at SS,
TT and FF with its own extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - setup SS
     - hold FF
     - worst hold path
   * - release 1.0 (release run)
     - +46.07 ps
     - +10.07 ps
     - ``u_expansion.front_margin[11]`` to ``hyp_margin[11]``
   * - first 1.1 layout (run e1)
     - +46.05 ps
     - +1.89 ps
     - ``u_loader.wr_moves_q[70]`` to ``spare_19_flop/SI``, both modes
   * - 1.1 with the delayed scan input (run e2)
     - +46.01 ps
     - +10.02 ps
     - ``u_expansion.front_margin[11]`` to ``hyp_margin[11]``

Slot 1's flop takes its scan input from a flop on another gated branch of
``clk_core``, whose clock arrives before the open-step gate's output, which
left 1.9 ps of hold at FF in both modes. Two spare inverters of the same
cluster in series on that scan input mended it, with no new cell.

Both worst paths of release 1.0 stay the worst, each about 0.05 ps worse. The
setup path (``u_sort.out_cand[94]`` into the survivor list) and the hold path
are far from the change. The extraction of the 1.1 layout gives 4,688 nets a
different capacitance from release 1.0's, nearly all by coupling to the new
flag wires, which cross the die for about 200 um from the loader to the
register block. Clock nets are among them (``clknet_leaf_93_clk_core``
+0.55 fF, ``clknet_2_0__f_u_traceback__1965_`` +1.4 fF), which moves clock
arrivals by fractions of a picosecond. The nets of the two worst paths were
not traced one by one. Hold stays above the 10 ps that the top's view of the
block assumes (+10.02 ps), and the record check holds both figures within its
tolerance.

Function and proof
------------------

* Equivalence in two steps (``make r11-equiv``): the patched RTL against its
  own synthesis, with that synthesis's stages as hints (29 s), and that
  synthesis against the 1.1 layout's netlist, cell for cell (124 s); both
  exit 0. One proof from the RTL straight to the layout's netlist ended
  inconclusive after its 600 s budget, with the 1.1 synthesis's hints and with
  1.0's, because no synthesis stage leads to a netlist that grew from the
  released one. With release 1.0's netlist in place of 1.1's, the second step
  ends without an answer (exit 2), which fails.
* Sign-off's ``equiv`` (layout netlist against the 1.1 synthesis) and ``rtl``
  (against the patched RTL) passed on the first 1.1 layout, run alone.
* The held-register check of the 1.1 netlist fails with release 1.0's allow
  list on the two flags and passes with ``eco/held_registers.allow``, which
  gives their reason: a sticky flag on the open-step gate keeps its value
  through its own OR term in the gate's other cycles, and a gate of its own
  would need a clock gate cell, which no spare is.
* The floorplan and scan check passes on the 1.1 layout with the used spares
  named (``--used-spares``): 16 chains of 891 to 892 flops, 14,258 of 14,258
  flops chained, 22 used spares with every input on a real net. Without that
  list it fails on the two chained spare flops and the used spares' pins.
* Scan shift through every chain of the 1.1 netlist passed (28 s), the
  four-state reset run of the 1.1 bench passed, and the new ``drop_flags``
  run passes on the 1.1 netlist and fails on 1.0's (``runs/function_1_1.rst``).

Not checked
-----------

The stage's own timing was not used for these figures: the sign-off's slack
check timed each layout. The windows of the DRC deck that hold the rerouted
nets are listed in ``runs/drc_draws.rst``.
