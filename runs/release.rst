Release 1.0
===========

Version 1.0 is commit f15f202, tagged ``v1.0``. From a clean clone of that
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
