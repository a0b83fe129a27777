Spare cells
===========

A production block carries spare gates for later metal-only changes. We add
them by script (``flow/spares.tcl``) in the chains stage, after the chains
are stitched and before the last legalisation, so that no chain takes a
spare flop. ``doc/floorplan.rst`` ("Spare cells") gives the cluster and the
reasons for its ties.

Placement
---------

The script divides the core into an 8 by 5 grid of about 40 um and puts a
cluster near each centre, moving it up to 10 um to find free rows clear of
the macros, their halos and the keep-outs in front of their pins. 24 of the
40 points carry a cluster; the other 16 lie inside macros. The list region
has its clusters like the rest.

::

   spares: 24 clusters of 40 grid points, 408 cells with 48 tie cells (96 inv, 96 nand2, 96 nor2, 48 aoi22, 48 ao22, 24 flop)

Legalisation moved no spare more than 1.0 um. The 408 gates are 0.5% of
the 81,833 routed cells.

Checks
------

* The floorplan check (``make targets``) counts the spares and fails on a
  spare input that is not on a spare tie cell, a spare output that drives
  any cell, and a spare on a chain. Each of the three was seen to fail on a
  faulty copy of the layout (``make targets-bad``, cases ``spare_input``,
  ``spare_output``, ``spare_chained``).
* Sign-off's structure check passed with the spares and needs no
  ``[[allow]]`` entry for them: tie outputs into spare inputs are not
  constant outputs of the design, and open spare outputs drive nothing.
* Sign-off's equivalence check passed with them (14,256 registers); it
  leaves the spare flops out as unobservable. The project's own proof
  (``make equiv``) passed on the final netlist in 44 s.
* The spare flops have their clocks tied low. A dont_touch flop on a clock
  net would stop the tree builder, and the constrained check of sign-off
  found no register clock pin without a clock. A spare flop used later must
  be joined to a clock leaf by the same metal change.
* The tree builder took the same 14,187 ``clk_core`` sinks as without the
  spares, and routing and the ECO stage left no router or antenna
  violation.

The timing report of the flow counts the 24 spare flops among its 14,280
flops and lists their clock pins as unclocked; the unconstrained endpoints
stay at 0. Each repair step now warns that 48 constant outputs were left
as they are (RSZ-9918): those are the dont_touch tie nets.
