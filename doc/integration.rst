Integration notes
=================

The block is a flat ASAP7 macro with two asynchronous clocks, ``clk`` at
740.7 ps and ``apb_clk`` at 10 ns. Its ports, registers and reset rules are in
:doc:`interface`. Hand-off views (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC) are not built yet; the figures below come from the placed layout
of commit 482c11c and will change.

Outline and pins
----------------

==================  ==========================================
Item                Value
==================  ==========================================
die                 247.22 x 164.81 um
core                243.97 x 162.54 um, 62% starting utilization
west edge           ``chan_*``, ``sched_*``
east edge           ``wgt_*``
south edge          APB, resets, scan (west end), ``clk`` (gap in
                    covariance bank 1, near the middle)
signal layers       M2 to M7
power               M8 and M9 straps as the block's power pins
==================  ==========================================

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, so
the block's insertion delay does not enter them, only its derate.

=============  ==========  =====================================
Interface      Budget      Direction
=============  ==========  =====================================
``chan_*``     330 ps      inputs and ``chan_tready``
``sched_*``    300 ps      inputs and ``sched_ready``
``wgt_*``      370 ps      outputs and ``wgt_tready``
``apb_*``      4.0 ns      both ways, on ``apb_clk``
all, shift     4.0 ns      both clocks at 10 ns
=============  ==========  =====================================

``wgt_tready``
reaches only the weight port registers.

Resets and test
---------------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each must
last at least four ``apb_clk`` periods and 16 ``clk`` periods. An APB access
during a core reset ends with PSLVERR. ``test_mode`` and ``scan_en`` must be
held at 0 in operation. In test mode the resets bypass their synchronizers.
There are 16 scan chains, ``scan_in[0..14]`` to ``scan_out[0..14]`` on
``clk`` and ``scan_in[15]`` to ``scan_out[15]`` on ``apb_clk``. The scan
flops have only an inverting output, so each chain inverts at every stage,
and ``scan_out`` is 0 unless ``test_mode`` is 1.

Memories
--------

The 18 SRAM macros have typical Liberty views only, so every timing figure
that involves them is an estimate, and the constraints derate them by 10%.
