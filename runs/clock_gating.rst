Clock gates on every enabled register group
===========================================

The requirements ask for full scan with clock gating on every enabled
register group. The frozen RTL gated its wide groups (list, shadow, buffers,
pipelines, contexts, registers), but the control registers of a few bits
held their value through a multiplexer. We changed the RTL after the freeze
for this requirement alone (commit d2cbbbc, with the skid count of f523a20),
and added a check of the final netlist that finds such registers.

Held-register check
-------------------

``flow/check_held_registers.py`` (run by ``make targets``) reads the netlist
and the kit's Liberty, opens each flip-flop's data cone and names every flop
whose data input returns its own value for some choice of the other inputs
of the cone. Counters on a gated clock, whose bits change only by their own
carry, are not named. On the netlist of the frozen RTL (the final layout of
commit 8c6d7a6's files) it failed:

::

   HELD u_traceback.write_ptr[1]$_DFFE_PP_
   netlist: build/h_held/final/beam_decoder.v, 81163 cells, 609370 without logic, 1 latches
   held registers: 14256 flip-flops read, 5098 with their own output in their data cone, 4981 held, 4804 listed, 177 unlisted (42 s)
   HELD REGISTERS FAIL

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Registers
   * - base packer
     - 76
     - pack data 64, pack count, buffer count and pointers, ``bs_valid``,
       end flag
   * - traceback
     - 45
     - stack step and counts, emit count, queue valid bits, count and
       pointers, far stack entry, active, stack flags
   * - step sequencer
     - 20
     - period valid bits and four pointers, context flags, current
       contexts, regular-job flags
   * - score loader
     - 16
     - full flags, discard flags, bank bits, skid count and pointers, open
       slot and drop flag
   * - expansion
     - 9
     - group, phase, running
   * - shadow
     - 8
     - word count, draining, row pending
   * - register port and block
     - 3
     - ``reg_ack``, the internal request, the core acknowledge

The 4,804 listed flops are the survivor list's entries, which choose among
themselves, their upper neighbours and the candidates in every insert cycle,
and four registers whose own value reaches a select of their data rather
than a hold (``flow/held_registers.allow`` gives each reason).

Change
------

Each of these registers now has a ``clock_gate`` whose enable is exactly the
condition under which it changes, with the synchronised reset in the enable
and ``scan_en`` as test enable. Set and clear flags load the set condition,
pointers and counters only step, and the pack data has one gate for each
base position. Registers that change together share a gate. On d2cbbbc the
check still named the skid buffer's count, whose next value chose itself
when a push and a pop met, although its gate was then closed; f523a20 makes
it step only.

The ten bench runs, the four-state reset run and every unit bench passed
unchanged on d2cbbbc. The mutant check caught 28 of 30 and 17 of 20
(``tests/README.rst`` lists the survivors), and coverage passed.

Figures
-------

Both layouts were built by the same flow from placement to fill, without the
spare cells and the ECO stage that came later. The frozen layout is that of
run r5; its sign-off figures are those of the whole sign-off of e83cf6d. The
gated layout's sign-off figures come from ``signoff run --only
slack,electrical,power`` on the layout of d2cbbbc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (r5)
     - Gated (g1, d2cbbbc)
   * - clock gates in the netlist
     - 215
     - 305
   * - synthesised cells
     - 65,976
     - 65,931
   * - routed cells
     - 81,144
     - 79,748
   * - hold buffers
     - 4,638
     - 3,449
   * - global-route edges over capacity
     - 192
     - 46
   * - setup WNS at SS, flow / sign-off (ps)
     - +17.3 / +25.2
     - +35.7 / +43.0
   * - hold WNS at FF, flow / sign-off (ps)
     - +9.0 / +8.6
     - +7.3 / +6.6
   * - workload power, sign-off (mW)
     - 165
     - 164.5
   * - SLVT share
     - 3.4%
     - 5.2%

The workload's power hardly moves: the registers gated here are a few
hundred flops beside the list's 4,700 and the macros, and most of them
toggled little. Fewer multiplexers on the control paths gave setup margin
and took 1,200 hold buffers out. Hold at FF fell to +6.6 ps at sign-off,
below the +8 ps that the block keeps for the top; the ECO stage, which
repairs hold with a margin on the extracted layout, was added next for that.
