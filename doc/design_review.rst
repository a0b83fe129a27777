Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. A second reading
of the plan against the requirements followed later and found three more
cases. The plan and the specification carry every fix below. This table keeps
the result and names the test or run that covers each finding.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Beam memory had no valid bit. With margin 128, slot 0 keeps 100 of 640
       candidates; stale entries of slot 1 shift down, are drained as slot 0's
       beam, and one can rebase above slot 0's best and lead the traceback
       into another read.
     - serious
     - Valid is stored with score and state (27 bits, two entries a word). An
       invalid hypothesis gives invalid candidates.
     - bench run ``test=margin``: both slots with different reads and a
       margin that prunes the beam well below K, against the model
   * - 2
     - Chunk sideband latched once per chunk was overwritten by the loader's
       lookahead, so a chunk's final traceback saw the next chunk's tag and
       tail flag.
     - serious
     - Sideband is sampled per step and stored with the step buffer. Each
       slot holds two chunk contexts until the chunk's last beat is accepted.
     - bench runs ``test=workload`` (back-to-back chunks in one slot with
       different tags and head and tail flags, no backpressure) and
       ``test=random`` (the same under a 3,000-cycle stall on a tail chunk's
       last beat)
   * - 3
     - Base-stream backpressure overwrote state. A full LIFO held a drain, the
       other slot's period still copied its list into a busy shadow, and a
       loaded step was overwritten while ``sc_ready`` stayed high.
     - serious
     - A period starts only if the shadow will be free when it ends.
       ``sc_ready`` is low unless the target buffer has been fully read.
       Drains compare rows with pending traceback reads.
     - bench run ``test=backpressure``: thousands of cycles of backpressure
       mid-chunk and at chunk ends, bases and tags checked
   * - 4
     - The loader could not find a step boundary after a core reset alone, so
       every later step was split across two.
     - serious
     - ``sc_start`` marks a step's first beat. After a core reset the loader
       discards steps until one with ``sc_start`` and ``sc_first``.
     - bench run ``test=core_reset``: core reset mid-step under full
       traffic, then a clean chunk decoded correctly
   * - 5
     - Gated register groups missed the synchronous reset, so a LIFO count
       behind a closed gate stayed unknown and ``bs_valid`` was unknown after
       reset.
     - serious
     - Every clock-gate enable includes the synchronised reset.
     - bench run ``test=xstate`` in the four-state simulator (no control
       output unknown after reset, and a core reset during a backpressure
       stall)
   * - 6
     - A core reset could change the read data while ``reg_ack`` was high.
     - serious
     - ``reg_ack`` and ``reg_rdata`` are ``clk_reg`` flops, read data is
       captured when the synchronised acknowledge rises, and ``reg_ack``
       falls only after ``reg_req`` falls.
     - bench runs ``test=regs`` (core resets in each phase of a read) and
       ``test=reg_reset`` (register resets in mid-traffic); register unit
       bench
   * - 7
     - A synchronous reset on every register cost about 13,000 gates and a
       gate level on the insert path.
     - serious
     - Only control state, counters, valid bits and handshake flops are reset.
     - first synthesis count by unit, recorded in ``runs/``
   * - 8
     - About 4,000 macro inputs need 50 ps of hold at FF, up to 20,000 delay
       buffers.
     - serious (taken as serious from a lesser doubt)
     - SRAM clock pins on balanced branches that arrive 40 to 60 ps ahead of
       their driving registers, with the write-side setup budgeted.
     - clock-tree runs r1 to r4: hold at FF and the hold-buffer count
       (11,723 down to 3,567), in ``runs/clock_tree_hold.rst``

Finding with no change
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Case
     - Severity
     - Reason for no change
     - Covered by
   * - 9
     - Sizing K to the cell estimate could set K near 100.
     - lesser
     - The requirements accept K from 64 to 160 and every K up to 128 keeps
       the step at 160 cycles or fewer. K stays a multiple of 4 and at most
       128, which the backpointer row sets.
     - first synthesis count in ``runs/``

Lesser findings taken into the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Case
     - Fix
     - Covered by
   * - One margin register could change the other slot's margin mid-chunk.
     - The margin is copied into a slot's context at its chunk's first step.
     - ``test=margin``
   * - A margin of 32,768 or more wrapped in a 16-bit compare.
     - The compare is on 18-bit signed values, and the floor of 128 holds at
       reset too.
     - ``test=margin``
   * - A chunk length that is a multiple of 32 fired the regular and final
       tracebacks together.
     - At the last step only the final traceback runs.
     - ``test=edges``
   * - The rebase value at a chunk's first step was undefined.
     - It is 0.
     - every run against the model
   * - Start-beam states for a K that does not divide 1,024.
     - ``floor(i * 1024 / K)``.
     - model and bench at the chosen K
   * - The stays macros covered the top moves macro's pin edge.
     - They sit against the north edge beyond the channel.
     - floorplan check in CI
   * - The comparators alone could exceed the 35% SLVT share.
     - SLVT is limited to the compare path and counted by script.
     - Vt count by ``make targets`` on every stage: 3.4% at the final
       layout
   * - Steps L-96 to L-65 of a chunk that is not its read's last are decided
       with only 32 to 64 steps of lookahead.
     - The reference model does the same.
     - every run against the model

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset, slot 0's new chunk ended discarding for the whole
       port, so slot 1's old chunk resumed mid-chunk with no context and a
       stale beam.
     - serious
     - Each slot has its own discard flag, set by the core reset and cleared
       only by that slot's own step with ``sc_start`` and ``sc_first``.
     - ``test=core_reset``: slot 1's old steps keep arriving after slot 0
       restarts
   * - S2
     - A core reset cleared the core's acknowledge while ``reg_req`` was still
       high, so the access ran again and ``reg_rdata`` changed under
       ``reg_ack``; an acknowledged write was repeated.
     - serious
     - The internal request falls when the acknowledge is seen, read data is
       captured only while ``reg_ack`` is low, and the next request waits for
       the synchronised acknowledge to fall.
     - ``test=regs``: a nonzero counter read and an acknowledged ``MARGIN``
       write each held across a 50 ns core reset; register unit bench
   * - S3
     - A short tail chunk under backpressure needed a third context in a slot
       that holds two, so a new chunk overwrote a live context.
     - serious
     - A chunk's first step starts only when its slot has a free context.
     - ``test=backpressure``: a 140-step tail chunk behind a chunk whose
       last beat is held; the third chunk waits for a context

Review of the release 1.1 plan
------------------------------

The plan of the metal-only change for release 1.1 (drop flags in ``STATUS``,
revision in ``PARAMS``) was reviewed in the same way, against the released
project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flags cleared by a ``CONTROL`` write as well as by a core reset change
       in cycles where no gate of the released layout opens, and no spare is
       a clock gate, so the flags would hold through a multiplexer against
       the clock-gating target.
     - serious
     - A slot discards only from a core reset until its first chunk, so the
       flags are cleared by a core reset alone and clocked from the score
       loader's open-step gate (``u_open_gate``), in the patched RTL and in
       the layout alike.
     - held-register check of the 1.1 netlist with its own allow list
       (``make r11-targets``); two-step proof ``make r11-equiv``; sign-off's
       ``equiv`` and ``rtl`` on the 1.1 netlist
   * - R2
     - A release run of 1.1's own configuration finds no row of its name in
       ``runs/signoff.csv``, and ``--record`` cannot be combined with
       ``--release``.
     - serious
     - One whole run of 1.1's configuration with ``--record``, committed
       before the release run.
     - the ``record`` check of the 1.1 release run
   * - R3
     - Six new bench runs would break the design check's limits (twelve runs,
       40 s together), and a run that only checks that the flags stay clear
       cannot fail on 1.0's netlist.
     - moderate
     - One new run, ``test=drop_flags``, for both slots; the workload run and
       every other run compare the whole ``STATUS`` word at their end.
     - ``test=drop_flags`` fails on release 1.0's final netlist and passes on
       1.1's (``runs/function_1_1.rst``)
   * - R4
     - A second bench, mutants, coverage, the metal-only stage and a second
       proof would take CI far past its target.
     - moderate
     - 1.0's mutants and coverage move to ``make signoff``, since its RTL and
       bench no longer change; the metal-only stage starts from the final
       database that CI already builds.
     - ``tests/ci.sh``; CI time in the README
   * - R5
     - Tracing the ECO stage's 4.3 ps setup gap could edit scripts that 1.0's
       layout depends on, so make would rebuild a different base and 1.1
       would pass ``frozen`` against a layout that was never released.
     - serious
     - A digest of 1.0's final components (master, place, orientation, fill
       included) in ``eco/base.sha256`` and the release record; the
       metal-only stage stops on a mismatch; the timing of the change is in
       the new stage's own script.
     - ``make r11-layout`` checks the digest before and after the change;
       ``make r11-base-bad`` fails on a copy with one spare moved

Review of the 1.333 GHz grade plan
----------------------------------

The plan of a new layout of release 1.1's function at 750 ps, with scan
capture as a third timed mode, was reviewed in the same way, against the
released project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The insert (``u_sort.out_cand`` to a list entry) is about 37 ps short
       at 750 ps on release 1.1's layout, and the list's compare and select
       logic is about 41% of the cells, over the 35% SLVT cap. SLVT on the
       short select legs and the shadow copy lowers hold at FF, where a hold
       buffer on a list D pin sits on the insert path.
     - serious
     - Synthesis and repair for 750 ps, SLVT where the late paths need it
       (broadcast buffers, compare and pick cells, sort), the list and
       shadow flops kept LVT by the grade's settings, hold judged at the
       clock-tree stage; an RTL copy of the candidate registers for each
       list quarter allowed as one of three attempts.
     - starting table ``runs/grade_1333_start.rst``; the grade's layout runs
       in ``runs/grade_1333_layout.rst``; SLVT share by unit in ``make
       g1333-targets``
   * - G2
     - Release 1.1's drop flags hold through their own OR on the open-step
       gate, allowed only by spare-cell names. In a synthesised layout those
       names match nothing and the held-register check fails.
     - serious
     - ``grade/1333/rtl.patch`` gives each flag a clock gate of its own,
       enabled by the synchronised reset or that slot's drop; the grade's
       held-register check uses release 1.0's allow list.
     - ``make g1333-targets`` (held registers); bench runs ``drop_flags``
       and ``core_reset``; ``make g1333-equiv``
   * - G3
     - A standing miss of the grade would make ``--release`` fail before the
       older releases' rebuild checks, and the flow's route check read bare
       keys from one list, so a row of the grade would waive release 1.0's
       flow.
     - serious
     - While a row of the grade stands, its run is a whole run without
       ``--release`` and the rest of ``make signoff`` goes on; the grade's
       route check reads keys with the prefix ``beam_decoder_1333_``.
     - ``make signoff``; ``flow/check_route.py --key-prefix``
   * - G4
     - Each M8 strap ends at its outermost via, whose place depends on the
       macro below, so moving a column macro changes the abstract and the
       comparison with release 1.0's fails.
     - serious
     - The column macros, the backpointer row and the stays macros keep
       release 1.0's places; the abstract is written from the floorplan and
       compared with release 1.0's before placement.
     - ``build/g1333/flow/floorplan/abstract.diff``, a prerequisite of the
       grade's placement; ``[[rebuilt]]`` on ``views/1333-1.1.1``
   * - G5
     - A rule that synchroniser stages stand together, added to the shared
       targets, fails releases 1.0 and 1.1, whose core reset synchroniser
       stages are about 120 um apart.
     - moderate
     - The rule applies to the grade's targets only
       (``--synchroniser-distance``), with failing copies of its own; the
       released figures are recorded.
     - ``make g1333-targets`` and ``make g1333-targets-bad``;
       ``doc/floorplan.rst``

Lesser points taken into the plan: the starting table's classes follow the
real paths (the beam read and the score read have a flop between them, and
the sort and ``sc_ready`` are classes of their own); the shift mode of the
flow already times functional D paths between the two trees, so the capture
record says what capture adds; the macro powers of the grade's IR estimate
are scaled to 750 ps in its locked limits, and the integration notes give the
top its share of the drop.

Review of the release 1.2 plan
------------------------------

The plan of release 1.2, release 1.1's function laid out anew at 833.3 ps
with a clock gate on every SRAM clock pin inside release 1.0's outline, was
reviewed in the same way, against the released project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gate added beside each macro clock pin, as the wrappers' ``ICGx2``,
       gives 90 to 107 ps of slew into the 25 fF pin at typical against the
       60 ps limit, and about 40 ps of delay at FF. The corner moves macros
       already get only 27 and 38 ps of lead, so their inputs would each
       lose 25 to 40 ps of hold. The enable also has about 85 ps less than
       ``ce`` at SS.
     - serious
     - The gate takes the place of the ``BUFx12f`` that ended each early
       branch, sized to ``ICGx5``; the branch's lead is aimed at the macro
       pin through the gate; the macros' hold buffers are counted apart;
       the enables' setup is judged after the clock tree.
     - ``flow/settings_1_2.tcl`` and ``flow/sram_gates.tcl``; the clock
       tree stage's leads and enable slack and the hold table in
       ``runs/release_1_2_layout.rst``; sign-off's clocks and slew checks
   * - R2
     - The power split gave the register files' clock power to the write
       data pins. There are 21 macro clock pins (67.8 mW) and 2.45 mW of
       leakage, so the signal pins draw about 1 mW, and holding the write
       data would save at most that.
     - moderate
     - No write-data change; ``rclk`` gated by the read enable and ``wclk``
       by the write enable apart; a goal of at most 120 mW.
     - the starting table of release 1.1 (``runs/power_1_1.rst``) and
       release 1.2's whole sign-off
   * - R3
     - ``flow/cts.tcl`` stops when a macro pin is not clocked from
       ``clk_core``, and ``flow/macro_clocks.tcl`` aims its lead at the pin
       that it hangs, so hanging the gate leaves every macro late by the
       gate's delay. Editing these scripts changes release 1.0's rebuild.
     - serious
     - Hooks of release 1.2's settings alone take the gates off the tree
       and hang them with the lead aimed at the macro pin; release 1.0's
       component digest is checked wherever the scripts are shared.
     - ``make releases-check`` and CI's ``base-digest``
   * - R4
     - The hold-buffer yardstick compared a clock-tree-stage count with a
       final count, so a higher count at the clock-tree stage could read as
       fewer.
     - moderate
     - Counts compared stage by stage, with the buffers on SRAM inputs
       apart.
     - ``flow/hold_stages.py``, ``runs/release_1_2_layout.rst``
   * - R5
     - The limits dropped the 10 ps of hold that the top assumes; release
       1.0's limits accept 0 ps at FF.
     - serious
     - Goals of at least 10 ps at FF in ``func``, ``shift`` and ``capture``
       in release 1.2's limits.
     - release 1.2's whole sign-off (``goals``), which found hold 0.2 ps
       short in run r15 and met, +11.1 ps, on the layout of run r16
