Reset outputs in release 1.2
============================

The interface ("Resets") puts a domain in reset from the second edge of its
clock after the reset pin falls, and from then on ``bs_valid`` and
``reg_ack`` are low and ``reg_rdata`` is 0 ("Base stream", "Register
port"). In releases 1.0 to 1.2 the three outputs were flops cleared by the
synchronous reset, which acts at the first edge that samples the
synchronised ``rst``, one cycle later. So for one cycle a waiting base beat
could still be taken, the block could load and offer the next beat, the
register port could raise ``reg_ack`` for a request the host had already
withdrawn, and ``reg_rdata`` kept its last word. ``sc_ready`` was already
gated by ``rst`` in the score loader and was right.

The mend
--------

``release/reset_outputs.patch`` renames the three flops (``valid_q`` in
the base packer, ``ack_q`` and ``rdata_q`` in the register port) and drives
each port through a gate on ``rst``, as ``sc_ready`` is driven:

::

   assign bs_valid  = valid_q && !rst;
   assign reg_ack   = ack_q && !rst;
   assign reg_rdata = rst ? '0 : rdata_q;

The packer's own load and clock-gate enables read ``valid_q``, so the
buffer's behaviour outside a reset is unchanged. ``rst`` comes from a flop
of the reset synchroniser, so each output gains one gate after a flop; the
300 ps output budget of ``bs_valid`` is timed at sign-off.

Releases 1.0, 1.1 and the 1.333 GHz grade kept the fault; releases 1.0.1,
1.1.1 and the grade's 1.1.1 replace them with the same mend made in the
metal layers (``runs/reset_outputs_releases.rst``).

Runs that show it
-----------------

Run ``base_reset`` (``tests/cases/base_reset.hex``, made by
``model/gen_cases.py``) holds a base beat at the port with ``bs_ready`` low
when the core reset pin falls, twice: in the first reset ``bs_ready`` rises
in the cycle after the second edge, in the second one cycle earlier, so
that the waiting beat is taken at that edge and the next beat is loaded. A
third chunk decodes after both. It is one of release 1.2's bench runs
(``release/1.2/design.patch``); the locked bench of releases 1.0 and 1.1
does not list it.

The runs before the mend use release 1.2's sources with the RTL part of the
patch taken back out (run x1, commit 8c2ad39). The copy was made by hand:
``build/r12/src`` copied to ``build/s9/before/src``, the paths in its
``design.json`` changed to the copy's, and the hunks of
``release/reset_outputs.patch`` on ``rtl/`` reversed with ``patch -R
-p1``. Then::

   make DESIGN_JSON=build/s9/before/src/design.json \
     BENCH_DIR=build/s9/before/bench BENCH_RUNS="base_reset reg_reset" bench

::

   ERROR 26207.616 ns cycle 31424: bs_valid is not low during the core reset
   ERROR 52361.022 ns cycle 62783: bs_valid is not low during the core reset
   base_reset BENCH FAIL
   ERROR 8038.700 ns cycle 9639: reg_rdata is 0x000000aa during the register reset
   ERROR 16038.700 ns cycle 19231: reg_rdata is 0x000000aa during the register reset
   ERROR 24038.700 ns cycle 28823: reg_rdata is 0x000000dc during the register reset
   reg_reset BENCH FAIL

The first attempt at ``base_reset`` (a stall of 10 cycles and the reset 8
cycles after the beat) passed without the mend: the buffer was empty when
the reset came, or the waiting beat was taken at the first edge, before the
domain was in reset. The stall was lengthened until a beat was waiting at
the second edge in both resets; that the run then fails without the mend is
what the figures above show.

With the mend, all twelve bench runs of release 1.2 pass (``make
r12-bench`` on layout n4's sources, and the bench check of sign-off run r16),
as do the four-state runs of both on the synthesised and final netlists
(sign-off's ``gatesim``, 24 of 24).

Unit benches
------------

The unit bench of the register block took the fall of the gated
``reg_ack`` in the first reset cycle for an early drop ("reg_ack fell
before reg_req and the synchronised acknowledge were low") and failed in
CI. It now allows a fall in a cycle with ``rst`` high, and checks that
``reg_ack`` is low and ``reg_rdata`` 0 in every such cycle. The unit bench
of the base packer checks ``bs_valid`` low in every cycle with ``rst``
high, and adds a reset while a beat waits with ``bs_ready`` low, which
rises in the reset's first cycle. Both changes are in the same patch, since
the frozen releases keep their unit benches.

On the copy without the RTL mend (``bash tests/unit/run_all.sh`` in
``build/s9/before/src``, run x1) both fail:

::

   MISS at 48378.710 ns: reg_rdata 0000007d in a cycle in which the register domain is in reset
   MISS at 48628.710 ns: reg_ack high in a cycle in which the register domain is in reset
   ... four more reg_rdata misses
   6 misses
   BENCH FAIL
   %Fatal: tb_base_packer.sv:173: ... bs_valid high in a cycle in which rst is high

With the mend all five unit benches pass (``make r12-unit`` at 8c2ad39, and
the CI rehearsal c9).

Layout and sign-off
-------------------

The mend needed a new layout (run n4, commit 58f0911,
``runs/release_1_2_layout.rst``); no ECO of the earlier routed database was
made, so none is left in the tree. Its whole sign-off with ``--record``
(run r16, ``runs/release_1_2_signoff.rst``) passed: hold at FF +11.1 ps in
every mode, setup at SS +27.0 ps, and output setup slack of 107.4 ps at
worst, so the gate on ``bs_valid`` fits its 300 ps output budget.

The frozen releases
-------------------

The locked bench now judges the reset outputs from the second edge after the
pin falls. ``reg_reset`` fails on releases 1.0, 1.1 and the grade with
``reg_rdata is 0x000000aa during the register reset``. It was seen failing
on release 1.0's bench, its four-state runs on the synthesis and final
netlists, and its coverage and mutant checks, and on the benches of release
1.1 and the grade. For release 1.1 and the grade the rows for the netlist
runs, coverage and mutants were inferred from the same run, not run. Each
of the three listed the four checks in ``tb/pending`` until releases 1.0.1,
1.1.1 and the grade's 1.1.1 replaced them, and the rows were removed.
