Release 1.0
===========

Version 1.0 is commit f15f202 (the repository carries no tags). From a clean clone of that
commit, with ``build`` a link to an empty folder, ``make signoff`` rebuilt
the block from RTL to GDS (synthesis, floorplan, placement, chains with the
spare cells, clock trees, routing, the ECO stage, fill, GDS), built the
views, ran the whole sign-off with ``--release`` and then the project's own
checks. It exited 0 after 5,225 s (87 minutes), while the CI run of the
same commit ran beside it.

::

   signoff run signoff/beam_decoder.toml --release -j 8
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_step=160 synth_cells=66455 die_area_um2=63099 core_area_um2=61997
            cell_area_um2=12452 wire_length_um=1.1609e+06 power_mw=165.52 period_ns=0.8333
            setup_slack_ns=0.046065 hold_slack_ns=0.010072 timed_endpoints=65585 exceptions=10
            excepted_endpoints=370 max_delays_ns=0.8333
   SIGNOFF PASS beam_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
   make targets scan-shift equiv bench-xstate views-check
   CHECK PASS
   HELD REGISTERS PASS
   scan-shift: final in 72 s
   equiv: final in 29 s, exit 0
   xstate four-state: BENCH PASS

The rebuilt layout gave every recorded figure of the whole sign-off r6
again (the record check compares them), and the committed views equalled
the rebuilt ones. Nothing was open: ``signoff/pending`` is empty, and the
release bars leave no row standing.

The CI run (``.ci/run`` with an empty ``HOME``) on a clean clone of the same
commit passed 13 of 13 checks in 2,883 s.

Released base
~~~~~~~~~~~~~

The base layers of release 1.0 are its final layout's components: every
cell, tap, spare and filler with its master, place and orientation.
``flow/base_digest.py`` hashes them from the final DEF, and a later
metal-only change must keep them. The digest of the layout that the flow
builds from this release is kept in ``eco/base.sha256``::

   base_digest: d71441dcca21c790125c0ea57e422f7118544a425b7a5af5fef6dbe592a31600 over 688389 components

The final DEF that the release run built from its clean clone of f15f202,
the one in the working folder and one rebuilt from a clean clone of commit
114548b (run d4) are equal byte for byte (sha256 ``193a99aae0ad124b...``),
so the digest is that of the released layout. The metal-only stage of
release 1.1 stops unless the rebuilt base gives it.

Release 1.1
===========

Release 1.1 is commit cc9896d (the layout scripts, patches and sign-off
configuration of 30240de to e24f0c6, and the record rows of the whole run
r7). We cloned the repository into an empty folder beside the shared one,
with ``build`` a link to an empty folder, and ran ``make signoff`` in parts
so that the runs overlapped where no two whole sign-offs met:

#. ``make gds views`` at e24f0c6 rebuilt release 1.0 from RTL to GDS and its
   views (30 minutes). The clone was then fast-forwarded to cc9896d, which
   adds only the rows of ``runs/signoff.csv``, so that the record check of
   release 1.1 finds them. No built file depends on that file.
#. ``make signoff`` then found release 1.0's layout and views up to date and
   ran its whole sign-off with ``--release`` (68 minutes). Beside it,
   ``make r11-src r11-synth``, the metal-only stage, its timing before and
   after, ``make r11-gds`` and ``make r11-views`` built release 1.1 (41
   minutes), and ``make r11-checks r11-views-check`` ran release 1.1's own
   checks (7 minutes).
#. When release 1.0's sign-off had ended, ``make signoff`` was stopped at
   the start of its own checks, and release 1.0's own checks (``make
   targets scan-shift equiv bench-xstate views-check``) and ``make
   r11-signoff SIGNOFF_THREADS=10`` (release 1.1's whole sign-off with
   ``--release`` and its own checks again) ran side by side.

The metal-only stage in the clone passed the digest check of the rebuilt
base, and its 1.1 layout is byte for byte the one of run r7 (DEF sha256
``c65ea73e9c0a99ab...``); its rebuilt views equal the committed ones in
``views/1.1/``.

::

   signoff run signoff/beam_decoder.toml --release -j 8
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=165.52 setup_slack_ns=0.046065 hold_slack_ns=0.010072 ...
   SIGNOFF PASS beam_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
   make targets scan-shift equiv bench-xstate views-check
   CHECK PASS
   HELD REGISTERS PASS
   scan-shift: final in 20 s
   equiv: final in 36 s, exit 0
   xstate four-state: BENCH PASS

   signoff run signoff/beam_decoder_1_1.toml --release -j 10
   PASS  lock         1 of 1 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=165.52 setup_slack_ns=0.046009 hold_slack_ns=0.010018 ...
   SIGNOFF PASS beam_decoder-1.1: 31 passed; not applicable: antenna, levels, faults

   make r11-checks r11-views-check
   scan: 16 chains of 891 to 892 flops, 14258 of 14258 flops chained
   spares: 22 used by a metal-only change, every input on a real net
   CHECK PASS
   HELD REGISTERS PASS
   scan-shift: final in 95 s
   equiv-eco: RTL against synthesis in 29 s, exit 0
   equiv-eco: synthesis against final in 143 s, exit 0
   xstate four-state: BENCH PASS

Both whole sign-offs gave ``SIGNOFF PASS`` with every recorded figure of
runs r6 and r7 again (the record checks compare 16 items each), and the
rebuilt views equalled the committed ones of each release. Release 1.1's
sign-off took 68 minutes at 10 threads. Nothing was open in either.

The CI run (``.ci/run`` with an empty ``HOME``) on a clean clone of e24f0c6
ran beside the release run at low priority and passed 27 of 27 checks in
5,183 s (run c2).

Rebuilds with the grade's scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.333 GHz grade shares the flow's scripts with release 1.0 through a
settings file and hook steps (commits 238b729 and b4b649a). After each of
the two changes of the shared scripts, release 1.0 was routed again with
``make finish`` in the working folder, and its final components kept the
released digest::

   base_digest: d71441dcca21c790125c0ea57e422f7118544a425b7a5af5fef6dbe592a31600 over 688389 components of build/flow/final/beam_decoder.def
   base_digest: equal to the released base

Release 1.1's metal-only stage then ran again on that rebuilt base, and its
final DEF and netlist equal the released ones byte for byte
(``eco/release_1_1.sha256``, written from run r7's layout)::

   build/r11/flow/final/beam_decoder.def: OK
   build/r11/flow/final/beam_decoder.v: OK

``make releases-check`` then rebuilt the views of both releases from these
layouts (at commit 43cd23a's scripts) and compared them with the committed
ones: release 1.0's abstract, both timing models, both SDC files and the pin
order equal ``views/`` byte for byte, and release 1.1's equal
``views/1.1/``, after the digest and byte checks above passed again.

This is not a release run: the whole sign-offs of releases 1.0 and 1.1 were
not run again with the changed scripts, and the grade has not had its
release run (``make signoff`` from a clean checkout).

The 1.333 GHz grade
===================

The grade's release is commit 33ae7cc. From a clean clone of that commit
under the project's folder, with ``build`` a link to an empty folder,
``make signoff`` ran the grade's release run and then the releases check.
It exited 0 after 9,126 s (152 minutes) on 2026-12-21, with two DRC draws
of the grade (runs d11 and d12, 2 threads each) beside it for its first 95
minutes and the CI run c4 for its last 24 (run r10):

.. list-table::
   :header-rows: 1

   * - Part
     - Took
     - Result
   * - release 1.0 laid out (the frozen check reads its final layout)
     - 12 min
     - component digest equal to the released base
   * - the grade from RTL to GDS and views (synthesis 46 s, placement 99 s,
       clock trees 385 s, routing 155 s, ECO stage 214 s, GDS 135 s)
     - 19 min
     - final DEF sha256 ``b719f583cece7f44...``, equal to run r9's layout;
       views equal ``views/1333/`` byte for byte
   * - ``signoff run signoff/beam_decoder_1333.toml --release -j 8``
     - 87 min
     - ``SIGNOFF PASS``, 31 checks, every recorded figure of run r9 again
   * - the grade's own checks (``make g1333-checks``)
     - 11 min
     - all pass
   * - ``make releases-check``: release 1.1 laid out on release 1.0's final
       layout, both releases' GDS and views
     - 23 min
     - release 1.0's digest and views, release 1.1's DEF, netlist and views
       equal to what was released

::

   signoff run signoff/beam_decoder_1333.toml --release -j 8
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS beam_decoder_1333: 31 passed; not applicable: antenna, levels, faults

The figures are those of run r9: setup +35.2 ps at SS, hold +11.3 ps at FF
in ``func``, ``shift`` and ``capture``, 188.2 mW, IR drop 1.21%, 90,268
cells, 8.33 steps a microsecond at 160 cycles a step, mutants 28 of 30 and
17 of 20 with the same five survivors, coverage 100% of lines and branches.
The grade's own checks on the same layout::

   make g1333-checks
   vt: 25740 of 90268 logic cells SLVT (28.5%)
   synchronisers: u_rst_core rst_n_meta to rst_n_sync, 0.00 um between the cells
   CHECK PASS
   held registers: 14282 flip-flops read, 5008 with their own output in their data cone, 4804 held, 4804 listed, 0 unlisted
   HELD REGISTERS PASS
   BAD LAYOUTS PASS           (33 copies, each caught)
   BAD NETLISTS PASS
   chain 0 .. chain 15: every bit shifted through; scan-shift: final in 138 s
   equiv: final in 41 s, exit 0
   xstate four-state: BENCH PASS
   views-check (compare.txt): input hold and output times within 2.8 ps of the
     block's own timing; the reset inputs' setup (+289 ps, the bound that a
     timing model cannot carry) and output slack up to 42.7 ps lower (the
     clock reconvergence credit) as recorded for the views

The releases check then ran as in the rebuild above::

   base_digest: d71441dcca21c790125c0ea57e422f7118544a425b7a5af5fef6dbe592a31600 over 688389 components of build/flow/final/beam_decoder.def
   base_digest: equal to the released base
   build/r11/flow/final/beam_decoder.def: OK
   build/r11/flow/final/beam_decoder.v: OK
   (views/ and views/1.1/ compared byte for byte: equal)

Inside the same run, the grade's own checks asked every stage's hash again
after the sign-off, and each stage answered "inputs unchanged", as make's
stages now do for an unchanged command. Before this run, release 1.0's ECO
stage in the working folder was started once with a changed hold margin on
make's command line: make ran the stage again, where before it had taken
the newer outputs as current, and with the margin set back the stage ran
once more and its output equalled the earlier one, so that the final stage
answered "inputs unchanged" and the component digest still held.

What this run did not do: the whole sign-offs of releases 1.0 and 1.1 did
not run again (``make signoff-1.0``, ``make signoff-1.1``); their layouts,
netlists and views were held byte for byte or by digest instead. They ran
later, below.

The released sign-offs again
============================

On a replaced machine, in a clone of commit 10dbdb4 with ``build`` a link
to an empty folder, ``make gds views r11-layout r11-gds r11-views`` and the
patched RTL's synthesis laid out both releases again (36 minutes at 4
threads, beside the CI run c5); each stage ran once, from an empty folder.
Checked after the runs below, release 1.0's final layout gives the released
component digest (``flow/base_digest.py --expect eco/base.sha256``) and
release 1.1's final DEF and netlist the digests in
``eco/release_1_1.sha256`` (``sha256sum -c``). Then each release's whole sign-off ran with ``--release`` under its
own target, one after the other, at 10 threads.

Release 1.1 (run r12), ``make signoff-1.1 SIGNOFF_THREADS=10``, exit 0 after
4,360 s::

   signoff run signoff/beam_decoder_1_1.toml --release -j 10
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 704 s
   PASS  equiv        6 of 6 items passed, 1157 s
   PASS  slack        36 of 36 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 2507 s
   PASS  ir           2 of 2 items passed, 2529 s
   PASS  drc          3 of 3 items passed, 2680 s
   PASS  routing      6 of 6 items passed, 3004 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_step=160 synth_cells=66176 die_area_um2=63099 core_area_um2=61997
            cell_area_um2=12452 wire_length_um=1.1615e+06 power_mw=165.52 period_ns=0.8333
            setup_slack_ns=0.046009 hold_slack_ns=0.010018 timed_endpoints=65593 exceptions=10
            excepted_endpoints=370 max_delays_ns=0.8333
   SIGNOFF PASS beam_decoder-1.1: 31 passed; not applicable: antenna, levels, faults
   make r11-checks r11-views-check
   CHECK PASS
   HELD REGISTERS PASS
   scan-shift: final in 67 s
   equiv-eco: RTL against synthesis in 24 s, exit 0
   equiv-eco: synthesis against final in 105 s, exit 0
   xstate four-state: BENCH PASS
   views-check: input hold within 1.4 ps and output times within 2.7 ps of the
     block's own timing; the reset inputs' setup and output slack up to
     38.8 ps lower as recorded for the views
   signoff run ... --only mutants,coverage: coverage 3 of 3, mutants 2 of 2
   signoff run ... --only frozen: frozen 4 of 4
   make r11-base-bad: the moved spare's digest differs from the released base (caught)
   drop_flags on build/r11/flow/final/beam_decoder.v: BENCH PASS

The record check found every figure of run r7 again; setup +46.0 ps and
hold +10.0 ps are those of run r7.

Release 1.0 (run r13), ``make signoff-1.0 SIGNOFF_THREADS=10`` in the same
folder right after, exit 0 after 3,620 s::

   signoff run signoff/beam_decoder.toml --release -j 10
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  slack        36 of 36 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  routing      6 of 6 items passed, 2649 s
   PASS  clocks       16 of 16 items passed, 3211 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_step=160 synth_cells=66455 die_area_um2=63099 core_area_um2=61997
            cell_area_um2=12452 wire_length_um=1.1609e+06 power_mw=165.52 period_ns=0.8333
            setup_slack_ns=0.046065 hold_slack_ns=0.010072 timed_endpoints=65585 exceptions=10
            excepted_endpoints=370 max_delays_ns=0.8333
   SIGNOFF PASS beam_decoder: 30 passed; not applicable: frozen, antenna, levels, faults
   make targets targets-bad scan-shift equiv bench-xstate views-check
   CHECK PASS
   HELD REGISTERS PASS
   31 of 31 faulty layouts caught; BAD LAYOUTS PASS
   BAD NETLISTS PASS
   scan-shift: final in 72 s
   equiv: final in 25 s, exit 0
   xstate four-state: BENCH PASS
   views-check: input hold within 1.5 ps and output times within 2.6 ps of the
     block's own timing; the reset inputs' setup and output slack up to
     38.8 ps lower as recorded for the views

The figures are those of the first release run of release 1.0 above (setup
+46.1 ps, hold +10.1 ps, 165.5 mW). Its lock check now has three items
(locked files, pending rows, limits files) where it had two; the
configuration and the limits of release 1.0 are unchanged. The whole
sign-off took 54 minutes. This run's whole sign-off took 54
minutes. The file list of the patched RTL's synthesis, which the size check
reads, is built first now (commit fae034a): from an empty folder the target
had stopped at the size check.


Release 1.2
===========

Release 1.2's release is commit 4bd2546. From a clean clone of that commit
under the project's folder, with ``build`` a link to an empty folder and an
empty ``HOME``, ``make signoff`` built release 1.2 from its sources to GDS
and views, ran its whole sign-off with ``--release`` and its own checks, and
beside them the releases check. It exited 0 after 3,415 s (57 minutes) on
2026-12-22 (run r17):

::

   signoff run signoff/beam_decoder_1_2.toml --release -j 8
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  frozen       3 of 3 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  slack        54 of 54 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1451 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 2125 s
   PASS  routing      6 of 6 items passed, 2344 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beam_decoder_1_2: 31 passed; not applicable: antenna, levels, faults
   make r12-checks
   CHECK PASS
   HELD REGISTERS PASS
   BAD LAYOUTS PASS
   BAD NETLISTS PASS
   scan-shift: final in 11 s
   Verdict: EQUIVALENT (exit 0)
   xstate four-state: BENCH PASS
   (views-check: the same comparison table as in run n4's checks)
   make releases-check
   base_digest: equal to the released base
   build/r11/flow/final/beam_decoder.def: OK
   build/r11/flow/final/beam_decoder.v: OK
   build/g1333/flow/final/beam_decoder.def: OK
   build/g1333/flow/final/beam_decoder.v: OK
   (views/, views/1.1/ and views/1333/ compared byte for byte: equal)

The record check found every figure of run r16 again (setup +27.0 ps, hold
+11.1 ps, 109.31 mW). The final DEF and netlist of release 1.2 it built
equal those of run r16 byte for byte (DEF sha256 ``949837fe3426b476...``),
and its views equal ``views/1.2/``.

Two earlier attempts did not count:

* From a clean clone of b4a745b outside the project's folder, the run
  exited 0 with ``SIGNOFF PASS``, but the lock check could not find the
  specification's limits from there and answered ``N/A``, so the run did
  not compare the lock.
* From a clean clone of f0671c7 under the project's folder, release 1.2's
  sign-off passed (31 checks, lock included), but the releases check
  stopped: the grade's ECO stage read a truncated SPEF
  (``STA-1670 ... route.spef line 1, syntax error``). ``releases-check``
  called the grade's stages twice, for ``finish`` and for ``views``, and
  under ``make signoff``'s ``-j2`` the two calls built the grade's folder at
  the same time. Commit 6c866f8 makes the grade's layout and views in one
  call (``g1333-released``); run r17 is the first release run with it.

What this run did not do: the whole sign-offs of releases 1.0 and 1.1 and
the grade did not run again. Each then had rows in ``tb/pending`` for the
run ``reg_reset``, so a ``--release`` run of any of them would have failed;
their layouts, netlists and views were held byte for byte or by digest
instead. Releases 1.0.1, 1.1.1 and the grade's 1.1.1 have since replaced
them (below).

Releases 1.0.1 and 1.1.1 and the grade's 1.1.1
===============================================

The three mended releases were signed off with ``--release`` in the
project's folder (runs r19, r21 and r25, ``runs/reset_outputs_releases.rst``)
on the build of 88ac106 and 9befa73, whose layout stages had first held
each base to its release. Their figures were recorded before each whole
run, in runs of their own (r18, r20, r22 and r24). Their release commit is
87ce6f5, which adds those rows to ``runs/signoff.csv``; run r25 ran on it,
and runs r19 and r21 on the same design, layout and configuration files
without those rows.

``make -j2 releases-check`` from a clean clone of 9befa73 under the
project's folder, with ``build`` linked to an empty folder and an empty
``HOME`` (run r26, 14 minutes), rebuilt releases 1.0 and 1.1 and the grade
from their sources, held them to what was released, made the three metal
changes and held their results:

::

   base_digest: equal to the released base                  (release 1.0)
   build/r11/flow/final/beam_decoder.def: OK                (release 1.1)
   build/g1333/flow/final/beam_decoder.def: OK              (the grade)
   sha256sum -c release/1.0.1/release.sha256                 OK, OK
   sha256sum -c release/1.1.1/release.sha256                 OK, OK
   sha256sum -c release/1333-1.1.1/release.sha256            OK, OK
   (views/, views/1.1.1/ and views/1333-1.1.1/ compared byte for byte: equal)

What was not run from a clean clone: the three whole sign-offs, and
release 1.2's, whose release run r17 stands (its sources and layout are
unchanged; only the path of its reset patch moved to
``release/reset_outputs.patch``).
