ECO stage after routing
=======================

The flow had no stage between detailed routing and fill, so timing left on
the routed layout could only be mended by a rerun from the tree. The ECO
stage (``flow/eco.tcl``, ``make eco``) reads the routed database, extracts
it, times both modes at SS and FF, and repairs what is left: slew,
capacitance and fanout, setup, and hold up to a margin of 10 ps. Cells that
the repair did not touch are locked while the new ones are legalised, and
only the nets on changed pins lose their wires and are routed again. Where
nothing needs repair the database passes through unchanged. Later
functional or metal-only changes are made at this stage too.

Extraction
----------

The layout tool's own extraction, with the kit's one rule set, put about
10% more capacitance on most nets than sign-off's and read setup 8 ps short.
The stage therefore extracts in OpenROAD from its DEF, as sign-off does,
with the via resistances of the technology passed over. Its slack then
agreed with sign-off's within 0.1 ps (table below).

Trials on the frozen layout
---------------------------

The stage was tried on the routed database of the frozen RTL (r5), at 8
threads. Slack in ps; the sign-off column is ``signoff run --only slack`` on
the stage's output.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold margin
     - Setup SS before / after
     - Hold FF before / after
     - Sign-off, setup / hold
     - Cells added
     - Nets rerouted
     - Router DRC
     - Time
   * - e1
     - 10 ps
     - +25.1 / +25.1
     - +8.6 / +10.1
     - +25.18 / +10.10
     - 15 hold buffers
     - 30
     - 0
     - 296 s
   * - e2
     - 0 ps
     - +25.1 / +25.1
     - +8.6 / +8.6
     -
     - none (no repair, DEF unchanged byte for byte)
     - 0
     -
     - 177 s
   * - e3
     - 25 ps
     - +25.1 / +20.7
     - +8.6 / +23.8
     -
     - 14,716 hold buffers, 3 resized
     - 29,350
     - 0
     - 309 s

e1 shows the stage mending the 14 endpoints under the margin with 15
buffers and no other change, and its timing matching sign-off's. e2 shows
the path where nothing is needed. e3 was a deliberate overload to see the
incremental route hold up: with a third of the nets rerouted the router
still finished clean, and setup lost 4.4 ps to the added load. Two runs of
e1, by hand and through make, gave the same DEF byte for byte.

The closing notes of the sign-off warn that an incremental detailed route
can stop on a pin without access (DRT-1231) on untouched nets. It did not
happen in any trial, so the stage has no handling for it.

On the closing layout
---------------------

On the layout of d426b27 (gated RTL, spare cells) the stage found hold at
FF under its margin in both modes and mended it:

::

   repair done
   reason hold 7.0 ps at ff
   reason hold 7.0 ps at ff_shift
   slack_ps               before    after
   setup func ss            41.8     41.8
   hold func ff              7.0     10.0
   hold shift ff             7.0     10.0
   cells_added 18
   added HB1xp67_ASAP7_75t_L 18
   nets_rerouted 36
   router_violations 0
   antenna_violations 0
   seconds 326

The whole sign-off of that layout then read hold +10.07 ps at FF in both
modes, as the stage did, and setup +46.07 ps at SS, 4.3 ps more than the
stage's own figure. On the frozen layout the two agreed within 0.1 ps; the
difference here was not traced, and it lies on the safe side.
