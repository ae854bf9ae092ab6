Integration notes
=================

The block is a flat ASAP7 macro with two asynchronous clocks, ``clk`` at
740.7 ps and ``apb_clk`` at 10 ns. Its ports, registers and reset rules are in
:doc:`interface`. ``make views`` writes the hand-off views of the routed
layout into ``build/views``, and ``make views-check`` reads each of them back.

Views
-----

========================  ==================================================
File                      Contents
========================  ==================================================
``plumbline.gds``         the merged layout; the SRAM macros' cells are empty,
                          as the kit ships them
``plumbline.lef``         abstract: signal pins on M4 and M5, VDD and VSS on
                          M8 and M9, M1 to M7 blocked over the outline
``plumbline.v``           routed netlist without fill, taps and decaps
``plumbline_SS.lib``      timing model at SS, mode ``func``
``plumbline_FF.lib``      timing model at FF, mode ``func``
``plumbline_SS.spef``     parasitics from the layout tool's extraction
``plumbline_FF.spef``     the same extraction, since ASAP7 has one RC model
``plumbline.sdc``         the constraints of mode ``func``
``plumbline_shift.sdc``   the constraints of mode ``shift``
========================  ==================================================

Each timing model is written in a session that holds only its own corner,
because a session with both corners gives the fast model the slow
clock-to-output. The constraints for the models are those of ``func``
without the ``set_driving_cell`` lines, since a driving cell on the clock
ports would count into every arc. The models were compared with flat timing
of the routed netlist and its parasitics at 804 port checks of run 10: they
are at most 0.25 ps optimistic at SS and 0.08 ps at FF, and at most 16 ps
pessimistic, apart from the reset ports below.

Use at the top
--------------

* Time the block through its model with propagated clocks. With an ideal
  clock the timer subtracts the model's clock tree delay (about 300 ps at
  SS) from every arc.
* Apply the top's 5% cell derate to the block instance. The model's
  clock-to-output arcs carry no derate, while its setup and hold arcs carry
  the block's own.
* The reset ports are bounded inside the block by a maximum delay that
  ignores clock latency, which a model cannot hold. Their arcs include the
  insertion delay, so the model is 245 ps optimistic on ``rst_n`` and 29 ps
  on ``apb_rst_n`` at SS (run 10). The top must bound both resets itself.
* The models cover mode ``func``. The scan and test ports have no arcs.
* The block's SDC names its own ports and registers and sources the
  sign-off command's clock arrival helper, so it serves to time the block
  alone. For flat timing at the top, read ``plumbline.v`` with
  ``read_spef -path`` and restate the crossing bounds, the hold false paths
  between the clocks and the reset bound on the instance's registers.
* The LEF has no antenna data, and ``clk`` and ``apb_clk`` are marked as
  signal pins.

Outline and pins
----------------

==================  ==========================================
Item                Value
==================  ==========================================
die                 246.964 x 164.643 um
core                243.702 x 162.270 um, 62% starting utilization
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

``wgt_tready`` reaches only the weight port registers.

Resets and test
---------------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each must
last at least four ``apb_clk`` periods and 16 ``clk`` periods. An APB access
during a core reset ends with PSLVERR. ``test_mode`` and ``scan_en`` must be
held at 0 in operation. In test mode the resets bypass their synchronizers.
In shift mode the tester must drive ``clk`` and ``apb_clk`` in phase, and
``scan_en`` is timed against ``clk``. There are 16 scan chains,
``scan_in[0..14]`` to ``scan_out[0..14]`` on ``clk`` and ``scan_in[15]`` to
``scan_out[15]`` on ``apb_clk``. The scan flops have only an inverting
output, so each chain inverts at every stage, and ``scan_out`` is 0 unless
``test_mode`` is 1.

Memories
--------

The 18 SRAM macros have typical Liberty views only, so every timing figure
that involves them is an estimate, and the constraints derate them by 10%.
Their power is taken as 2 mW each for the IR drop.
