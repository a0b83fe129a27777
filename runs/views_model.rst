Hand-off views against the block
================================

``make views-check`` reads the views as the chip's top reads them: the
kit's technology and cell LEFs, the block's abstract and one timing model
at a time, with nothing else of the block, under a small top that brings
every port out and applies the block's port budgets. It times each port's
input setup and hold and clock to output at SS and FF, and compares them
with the block's own timing of the same ports on the routed layout with
its SPEF. The run below is on the final layout of d426b27 (the layout of
the whole sign-off in ``signoff_runs.rst``).

::

   check  corner ports  worst time diff            worst slack diff           worst rest                 over 3 ps
   setup  ss       394   +261.31 rst_reg_n          +261.33 rst_reg_n          +261.33 rst_reg_n            2
   setup  ff       394   +151.97 rst_core_n         +151.50 rst_reg_n          +151.50 rst_reg_n            2
   hold   ss       392     +2.06 sc_data[102]         -1.46 sc_data[129]         -1.46 sc_data[129]         0
   hold   ff       392     +2.09 sc_data[313]         -1.01 sc_data[193]         -1.01 sc_data[193]         0
   late   ss       139     +2.53 scan_out[3]         -38.83 reg_rdata[22]        -1.94 scan_out[12]         0
   late   ff       139     +2.64 sc_ready            -15.68 scan_out[0]          -1.55 sc_ready             0
   early  ss       139     +1.63 scan_out[8]         -38.34 reg_rdata[22]        +0.83 sc_ready             0
   early  ff       139     +1.69 bs_last             -15.44 reg_rdata[22]        +0.44 scan_out[9]          0

A difference is the model's figure less the block's. "Rest" is the slack
difference less the change in clock reconvergence credit. 42 port checks
are untimed on both sides: the unread inputs (``reg_addr[1:0]``,
``reg_wdata[31:16]``), the test inputs held by case analysis, and the hold
of the two resets.

Findings
--------

* Every input and output time agrees within 2.7 ps. What is left comes
  from the port drivers, which at the top see the model's lumped pin
  capacitance instead of the block's RC net.
* The two reset inputs differ by one clock latency (261 ps at SS, 152 ps
  at FF). Their bound in the block is a ``set_max_delay
  -ignore_clock_latency`` of one core period to the first synchroniser
  stage. A setup arc in a model counts from the clock pin with the tree's
  latency inside, so it cannot carry that bound, and the model allows the
  resets one latency more than the block does. The integration notes tell
  the top to hold the resets to the block's own bound.
* Output slack at the top reads up to 38.8 ps lower at SS (15.7 ps at FF)
  than in the block, on ports whose launching register shares clock tree
  with the register that the budgets count from. Sign-off credits that
  shared path (reconvergence), and a top reading the model cannot. Less
  that credit, the outputs agree within 1.9 ps.
* The setup and hold arcs include the block's 5% derates, and the clock to
  output arcs do not, so the top applies its own derates to the model.

The check fails on a port that is missing or timed on one side only (seen
once on a damaged copy of a model). It does not fail on the size of a
difference; the differences above are judged here.
