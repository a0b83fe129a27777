Function of release 1.1
=======================

Release 1.1 adds the drop flags in ``STATUS`` bits 7:6 and the revision in
``PARAMS`` bits 23:16. We wrote both into ``doc/interface.rst`` first, then
changed the model, the case generator, the testbench and the unit benches of
the register block and the score loader in ``eco/tests.patch``. The bench
gained one run, ``drop_flags``, and compares ``STATUS`` whole at the end of
every run. ``tests/README.rst`` describes the changes. Every run below used
the sources that ``make r11-src`` builds from the patches in ``eco/``.

New run on the released netlist
-------------------------------

``make r11-bench-netlist NETLIST=build/flow/final/beam_decoder.v`` runs
``drop_flags`` of the 1.1 bench on the final netlist of release 1.0, in four
states from unknown flops, with cell models made from the kit's Liberty and
the bench's macro models. It fails, as it must, because release 1.0 has
neither field::

   ERROR 148.700 ns cycle 178: register 0x0000 reads 0x0000a080, expected 0x0011a080
   ERROR 518.700 ns cycle 622: register 0x0008 reads 0x00000003, expected 0x00000043
   ERROR 698.700 ns cycle 838: register 0x0008 reads 0x00000003, expected 0x000000c3
   ERROR 1078.700 ns cycle 1293: register 0x0008 reads 0x00000003, expected 0x00000083
   ERROR 1368.700 ns cycle 1641: register 0x0008 reads 0x00000006, expected 0x00000082
   ERROR 1538.700 ns cycle 1845: register 0x0000 reads 0x0000a080, expected 0x0011a080
   6 errors
   BENCH FAIL

The same set-up passes release 1.0's own ``core_reset`` run on that netlist
(77 s), so the failure comes from the fields and not from the netlist
simulation. On the synthesized netlist of the patched RTL
(``build/r11/flow/synth/beam_decoder.v``) ``drop_flags`` passes in 2 s, and
the 1.1 ``core_reset``, which expects slot 1's flag set at its end, in 17 s.
On the final netlist of the metal-only layout of release 1.1
(``make r11-bench-netlist NETLIST=build/r11/flow/final/beam_decoder.v``, on
the layout built there before commit 30240de) ``drop_flags`` passes in 8 s
and ``core_reset`` in 110 s.

.. list-table::
   :header-rows: 1

   * - Bench of release 1.1 on
     - ``drop_flags``
     - the other ten runs
   * - RTL of release 1.0
     - fail (6 errors, as above)
     - all fail, on ``PARAMS`` or on the flags in ``STATUS``
   * - final netlist of release 1.0
     - fail (6 errors, as above)
     - not run
   * - patched RTL, two states
     - pass
     - pass
   * - patched RTL, four states
     - pass
     - pass
   * - synthesized netlist of release 1.1
     - pass
     - ``core_reset`` passes, the others not run
   * - final netlist of release 1.1
     - pass
     - ``core_reset`` passes, the others not run

The whole sign-off r7 then ran all eleven runs on the 1.1 synthesis and on
the final netlist of the committed 1.1 layout, from three random starts and
from all ones, and all passed (``gatesim``, 22 of 22 items). CI runs
``drop_flags`` on that netlist too.

Sign-off checks
---------------

``signoff run signoff/beam_decoder_1_1.toml --only
lock,design,bench,coverage,mutants -j 4`` passed all five checks (SIGNOFF
PARTIAL, since the rest was left out). The machine ran other jobs at a load
of about 15 at the time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (last whole sign-off)
     - Release 1.1
   * - bench runs
     - 10
     - 11
   * - bench seconds, all runs
     - 46.5
     - 41.6
   * - lines covered
     - 666 of 666
     - 669 of 669
   * - branches covered
     - 181 of 181
     - 181 of 181
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 17 of 20
   * - cycles per step (workload)
     - 160
     - 160

The runs of release 1.1 took these times in the sign-off's own bench check:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - ``workload``
     - 4.19
   * - ``random``
     - 3.52
   * - ``edges``
     - 3.79
   * - ``margin``
     - 3.31
   * - ``backpressure``
     - 6.47
   * - ``conflict``
     - 4.23
   * - ``core_reset``
     - 4.52
   * - ``reg_reset``
     - 4.42
   * - ``regs``
     - 4.60
   * - ``xstate``
     - 2.48
   * - ``drop_flags``
     - 0.11

The total is over the 40 s that the design check notes, as release 1.0's
was, and the new run adds a tenth of a second to it. The same eleven runs
took 65.7 s in ``make bench`` on a more loaded machine.

The mutant draw is the one of release 1.0 and took nothing from the lines
that release 1.1 adds. Its survivors are the same five mutants, which
``tests/README.rst`` explains. We made seven mutants of the new lines by
hand in a copy of the patched RTL. Each fails ``drop_flags``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error
   * - slot 0's flag not sticky
     - ``STATUS`` reads ``0x83``, expected ``0xc3``
   * - slot 1's flag not sticky
     - ``STATUS`` reads ``0x06``, expected ``0x82``
   * - slots swapped
     - ``STATUS`` reads ``0x83``, expected ``0x43``
   * - no reset of the flags
     - ``STATUS`` reads ``0xc3``, expected ``0x03``
   * - slot 0's flag set by any first beat
     - ``STATUS`` reads ``0xc6``, expected ``0x82``
   * - flags swapped in ``STATUS``
     - ``STATUS`` reads ``0x83``, expected ``0x43``
   * - revision ``0x10``
     - ``PARAMS`` reads ``0x0010a080``, expected ``0x0011a080``

Other checks
------------

* All five unit benches pass on the patched sources (``make unit
  DESIGN_JSON=build/r11/src/design.json``, 6 minutes). The score loader's
  bench saw five flags set, each at the first edge after the transfer. With
  a flag made not sticky it fails (``drop flags 10, want 11``).
* The model's self-test passes its nine checks, and the case files in the
  patch equal a fresh generation (``make cases-current``). That check failed
  once, on a ``drop_flags.hex`` whose watchdog word predated a change of the
  generator, and passed after the file was generated again.
* ``make bench`` with the default design file still builds release 1.0 and
  passes its ten runs.

Not run here: the gate-level runs of the sign-off on the netlists of
release 1.1, the other nine runs on those netlists, ``bench-long`` on release
1.1, and the held-register check on the 1.1 netlist, in which the flags keep
their own value through an OR and must be listed.
