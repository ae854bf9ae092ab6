Integration notes
=================

The block is a flat ASAP7 macro with two asynchronous clocks, ``clk`` at
740.7 ps and ``apb_clk`` at 10 ns. Its ports, registers and reset rules are in
:doc:`interface`. ``make views`` writes the hand-off views of the routed
layout into ``build/plumbline/views``, and ``make views-check`` reads each of
them back. ``make handoff`` then puts the checked views into a library of
their own, ``build/plumbline/handoff/plumbline`` and
``build/plumbline/handoff/plumbline.tar.gz``, with a ``MANIFEST`` of the
library's name, lane count, commit and the checksum of every file. Each
configuration is handed over as the library of its name: the 4-lane block
as ``plumbline``, the 8-lane derivative (``make CONFIG=plumbline_l8``) as
``plumbline_l8`` (see "The 8-lane derivative" below). The files, the cell
and the netlist's module keep the name ``plumbline`` in both, and the
Liberty libraries are named after the configuration, mode and corner
(``plumbline_func_SS``, ``plumbline_l8_func_SS``), so that a top that
links both reads two libraries of one cell. The hand-off fails unless the
views passed their check unchanged since, the netlist has the
configuration's lane count, and every Liberty library carries the
configuration's name; ``make handoff-fault`` hands one configuration's
views over under the other's name and must see it fail.

Views
-----

============================  ==============================================
File                          Contents
============================  ==============================================
``plumbline.gds``             the merged layout; the SRAM macros' cells are
                              empty, as the kit ships them
``plumbline.lef``             abstract: signal pins on M4 and M5, VDD and
                              VSS on M8 and M9, M1 to M7 blocked over the
                              outline
``plumbline.v``               routed netlist without fill, taps and decaps
``plumbline_SS.spef``         parasitics from the layout tool's extraction
``plumbline_FF.spef``         the same extraction, since ASAP7 has one RC
                              model
``plumbline_func_SS.lib``     timing model of mode ``func`` at SS
``plumbline_func_FF.lib``     timing model of mode ``func`` at FF
``plumbline_shift_SS.lib``    timing model of mode ``shift`` at SS
``plumbline_shift_FF.lib``    timing model of mode ``shift`` at FF
``plumbline_func_SS.sdc``     constraints of mode ``func`` at SS
``plumbline_func_FF.sdc``     constraints of mode ``func`` at FF
``plumbline_shift_SS.sdc``    constraints of mode ``shift`` at SS
``plumbline_shift_FF.sdc``    constraints of mode ``shift`` at FF
============================  ==============================================

Each model is written by the layout tool and each constraint file by
OpenSTA, in a session of its own for every mode and corner. A session with
both corners gives the fast model the slow clock-to-output, and the
constraints of one mode cannot be taken back for the other. The models are
written from the constraints of their mode without the ``set_driving_cell``
lines, since a driving cell on the clock ports would count into every arc.

The hand-off constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc`` with the port budgets resolved to numbers for the
routed layout, so they read in any timer without the sign-off command's
helper. A budget counts from the mean clock arrival of the routed tree, taken
at the register nearest it. Its rising clock arrival is added to the input
delays and taken from the output delays, the late arrival under ``-max`` and
the early one under ``-min``, as the sign-off timer reads a reference pin.
These arrivals differ between the corners, so there is one file for each
corner, and each file names its register and arrivals in a comment. Clocks,
uncertainties, drive and load, derates, case analysis and the exceptions with
their reasons are those of the project. The files set propagated clocks,
since the numbers hold only with the routed tree.

The budgets are resolved in OpenSTA on the views' netlist and SPEF, set up
as the session in which ``make views-check`` reads the project's
constraints, because the layout tool cannot find the same register. On the
layout of release 1.0 (run 11, commit 0f0e311), with the same netlist, SPEF
and Liberty, the layout tool's clock arrivals at the registers were up to
0.12 ps earlier than OpenSTA's, while 214 registers lay within 0.05 ps of
the mean and their early arrivals spanned 2.2 ps, and budgets resolved in
the layout tool missed the project's by up to 0.85 ps. Note that sign-off
times the layout with its own extraction and leaves the SRAM macros out of
the mean. On the same layout its mean arrival of ``clk`` at SS was
281.69 ps, against 277.99 ps with the views' SPEF, so the hand-off budgets
belong with the views' SPEF.

``make views-check`` reads every view back. Each hand-off constraint file is
read in OpenSTA with the views' netlist and SPEF and the kit's Liberty, beside
the project's own constraints on the same files, and the two must agree to
0.5 ps in the worst setup and hold slack and in the worst slack through every
port. A constraint file that sources another file fails the check. The
results of the whole sign-off build of release 2.1 (run 16: ``make signoff`` with ``--record`` on a fresh clone of commit 120e97d, which the release run on commit b830840 repeats) are:

=====  ======  ===================  ===================  ===========  ============
Mode   Corner  Setup, ps            Hold, ps             Port slacks  Largest port
               project / hand-off   project / hand-off   compared     gap, ps
=====  ======  ===================  ===================  ===========  ============
func   SS      22.962 / 22.962      32.198 / 32.198      856          0.001
func   FF      171.074 / 171.074    9.425 / 9.425        856          0.001
shift  SS      107.628 / 107.628    32.198 / 32.198      922          0.001
shift  FF      419.628 / 419.628    8.309 / 8.309        922          0.001
=====  ======  ===================  ===================  ===========  ============

Each model is compared with flat timing of the routed netlist and its
parasitics under the same constraints, at every port and for setup and hold.
A model may be at most 2 ps more optimistic and 20 ps more pessimistic than
flat timing. The results of the same build are:

=====  ======  ========  ===============  ===============
Mode   Corner  Checks    Optimistic, ps   Pessimistic, ps
=====  ======  ========  ===============  ===============
func   SS      806       0.21             17.31
func   FF      806       0.12             9.63
shift  SS      874       0.84             17.31
shift  FF      874       0.58             9.63
=====  ======  ========  ===============  ===============

Changes from release 2.0 to 2.1
-------------------------------

Release 2.1 is a new layout of the 2.0 RTL (freeze 0074478) on the same
outline, with a new power grid (:doc:`plan`, "Power grid"). The function,
ports, clocks, modes, outline, pins, floorplan, spare plan and clock tree
plan are those of release 2.0. Every view is written again, compared on the
views of the layout of release 2.0 (run 15's layout rebuilt from commit
2687d35) and those of release 2.1.

============================  ==============================================
View                          From 2.0 to 2.1
============================  ==============================================
``plumbline.gds``             new power grid on M5 to M9 and its vias; cells
                              placed and wired again
``plumbline.v``               netlist of the new layout (same synthesis)
``plumbline_*.spef``          extracted again from the new routing
``plumbline_*.lib``           written again from the new netlist and SPEF
``plumbline_*.sdc``           port delays resolved again for the new clock
                              tree
``plumbline.lef``             the pins ``VDD`` and ``VSS`` only: 22 M8 straps
                              a net in place of 7 and 8, 2.0 um wide in
                              place of 1.6; the 11 M9 straps of each net
                              keep their places and width, and those of
                              ``VSS`` now reach down to y = 0.415 um (1.071
                              in 2.0). Size, obstructions and every signal
                              pin are unchanged.
============================  ==============================================

``scripts/views/same_lef.py`` on the two LEFs finds only ``VDD`` and
``VSS`` different, and a comparison of their shapes by layer shows the M9
straps of both nets at the same x positions and widths as in 2.0. The signal
pins keep their names, edges, layers, order and positions, so a top built
with the 2.0 LEF needs the 2.1 LEF only for its supply connections, and a
chip grid that meets the M9 straps of 2.0 meets those of 2.1.

Changes from release 1.2 to 2.0
-------------------------------

Release 2.0 is a new layout of the 2.0 RTL on every layer, on a smaller
outline. The function, ports, clocks and modes are those of release 1.2.
Every view differs from 1.2's, compared on the views of the layout of
commit 2687d35 and those of the ECO layout of release 1.2.

============================  ==============================================
View                          From 1.2 to 2.0
============================  ==============================================
``plumbline.gds``             new on every layer: cells, macros, fill,
                              wiring, power grid and pins placed again
``plumbline.v``               netlist of the new synthesis and layout
``plumbline_*.spef``          extracted again from the new routing
``plumbline_*.lib``           written again from the new netlist and SPEF
``plumbline_*.sdc``           port delays resolved again for the new clock
                              tree, from new reference registers
``plumbline.lef``             ``SIZE 238.741 BY 159.161`` in place of
                              ``SIZE 246.964 BY 164.643``, new pin
                              positions and new supply straps, M1 to M7
                              blocked over the outline as before
============================  ==============================================

The signal pins keep their names, edges, layers and order. This was checked
in two ways. Grouped by bus along each edge, the pins of the 2.0 LEF give
exactly the 30 rows of the pin table of release 1.2 (edge, bus and bit
range, direction, layer and count), and the bits of every bus rise along
its edge as in 1.2. ``scripts/views/pin_order.py`` compares the 461 signal
pins of the 1.2 and 2.0 LEFs one by one in their order along each edge
(202 west, 123 south, 136 east, none north) and finds them equal.

Only the positions along the edges change. The south pins from ``rst_n``
to ``apb_pslverr`` keep their positions (5.004 to 51.468 um), and
``wgt_tdata[0]`` stays at 45.084 um on the east edge. The other pins move
with the smaller outline. The west pins now end at 154.140 um (159.660 um
in 1.2), the east pins at 113.964 um (119.340 um in 1.2), and ``clk`` is
at 119.388 um (122.460 um in 1.2). A top built with the 1.2 LEF needs the
2.0 LEF for its floorplan and pin access, but no change to the order of its
connections.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 changes only metal and vias up to M6 of release 1.1: 48 spare
cells are wired into the update adders (runs/eco-1.2.rst). Its views
differ from 1.1's as follows, compared on views built from both layouts.

============================  ==============================================
View                          From 1.1 to 1.2
============================  ==============================================
``plumbline.gds``             new wires and vias on M1 to M6 and V1 to V5;
                              cells, fill, M7 to M9 and pins unchanged
``plumbline.v``               48 spare cells connected, no cell added or
                              removed
``plumbline_*.spef``          192 nets with new parasitics
``plumbline_*.lib``           written again from the new netlist and SPEF
``plumbline_*.sdc``           port delays resolved again, at most 0.36 ps
                              apart from 1.1's
``plumbline.lef``             unchanged: the same 463 pins with the same
                              shapes, the same size and obstructions
                              (``scripts/views/same_lef.py``)
============================  ==============================================

The pin order and outline are also held by the sign-off ``[frozen]`` check
of release 1.2 (items ``pins``, ``pin_order``, ``outline``), so a top built
with the 1.1 LEF takes 1.2 without a change to its floorplan.

Use at the top
--------------

* Time the block through its model with propagated clocks. With an ideal
  clock the timer subtracts the model's clock tree delay (about 300 ps at
  SS) from every arc.
* Apply the top's 5% cell derate to the block instance. The model's
  clock-to-output arcs carry no derate, while its setup and hold arcs carry
  the block's own.
* Use the ``func`` models in operation and the ``shift`` models for scan
  shift. One model cannot serve both modes, because case analysis removes
  the scan paths in operation, while in shift the resets bypass their
  synchronizers and reach every register. In ``func`` the scan ports have no
  arcs. In ``shift`` (both clocks at 10 ns) ``scan_in``, ``scan_out``,
  ``scan_en`` and the resets have arcs. ``test_mode`` has none in either
  model, since each mode holds it constant, and the top must hold it at 0
  in operation and at 1 in shift.
* Inside the block the reset ports are bounded by a maximum delay of
  740.7 ps that ignores clock latency. The ``func`` models are written with
  the first stage of each reset synchronizer clocked as ideal, so the setup
  arcs of ``rst_n`` and ``apb_rst_n`` hold the whole delay from the port to
  that stage, without the insertion delay. Because ``apb_clk`` runs at
  10 ns, the top must still apply the bound from its own reset sources to
  both pins, as below for a top whose ports drive them. ``make views-check``
  applies exactly these lines at a top that wires the block through, and
  the model then gives the block's own slack: 502.34 ps on ``rst_n`` against
  502.19 ps flat, and 650.91 ps on ``apb_rst_n`` against 650.92 ps, at SS
  in the release run of 3.1 (run 32, commit e279b84).

  .. code-block:: tcl

     set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] 740.7
     set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

* ``rst_n`` also reaches ``wgt_tvalid`` through the asynchronous clear of
  its register. Inside the block that path is held to the same reset bound,
  and the models carry no arc for it. The fall is asynchronous, as
  AXI4-Stream allows in reset, so the top need not time it.
* In ``shift`` the block has no hold check from ``apb_rst_n`` to the core
  registers. The layout tool leaves exceptions with ``-to`` out of its
  models, so the ``shift`` models keep a hold arc from ``apb_rst_n`` to
  ``clk``, which the top removes with
  ``set_false_path -hold -from [get_ports apb_rst_n] -to [get_clocks clk]``.
* The hand-off SDC names the block's own ports and registers, so it serves
  to time the block alone. For flat timing at the top, read ``plumbline.v``
  with ``read_spef -path`` and restate the crossing bounds, the hold false
  paths between the clocks and the reset bound on the instance's registers.
* The LEF has no antenna data. ``clk`` and ``apb_clk`` are marked
  ``USE CLOCK``, ``VDD`` is ``USE POWER`` and ``VSS`` is ``USE GROUND``.

Outline and pins
----------------

==================  ==========================================
Item                Value
==================  ==========================================
die                 238.741 x 159.161 um
core                235.494 x 156.870 um, 62% starting utilization
signal pins         M4 on the west and east edges, M5 on the south edge
signal routing      M2 to M7
power               M8 and M9 straps as the block's power pins
==================  ==========================================

The signal pins of the layout of release 2.1 (run 16, commit 120e97d,
``make final``) are the same as those of release 2.0 and are listed below, as ``scripts/power/pin_table.py`` prints them from the routed
DEF. A position is the pin's centre along its edge, counted from the
south-west corner of the die. The north edge has no pins. ``clk`` enters
through a gap in covariance bank 1, near the middle of the south edge.

=====  =====================  =========  =====  =====  ==================
Edge   Pins                   Direction  Layer  Count  Along the edge, um
=====  =====================  =========  =====  =====  ==================
west   ``sched_data[63:0]``   input      M4     64     5.004 to 51.756
west   ``sched_ready``        output     M4     1      52.476
west   ``sched_valid``        input      M4     1      53.244
west   ``chan_tdata[127:0]``  input      M4     128    53.964 to 148.236
west   ``chan_tdest[4:0]``    input      M4     5      148.956 to 151.932
west   ``chan_tlast``         input      M4     1      152.700
west   ``chan_tready``        output     M4     1      153.420
west   ``chan_tvalid``        input      M4     1      154.140
south  ``rst_n``              input      M5     1      5.004
south  ``apb_rst_n``          input      M5     1      5.388
south  ``apb_clk``            input      M5     1      5.772
south  ``test_mode``          input      M5     1      6.156
south  ``scan_en``            input      M5     1      6.540
south  ``scan_in[15:0]``      input      M5     16     6.924 to 12.684
south  ``scan_out[15:0]``     output     M5     16     13.068 to 18.828
south  ``apb_psel``           input      M5     1      19.212
south  ``apb_penable``        input      M5     1      19.596
south  ``apb_pwrite``         input      M5     1      19.980
south  ``apb_paddr[11:0]``    input      M5     12     20.364 to 24.588
south  ``apb_pwdata[31:0]``   input      M5     32     24.972 to 36.876
south  ``apb_pstrb[3:0]``     input      M5     4      37.260 to 38.412
south  ``apb_prdata[31:0]``   output     M5     32     38.796 to 50.700
south  ``apb_pready``         output     M5     1      51.084
south  ``apb_pslverr``        output     M5     1      51.468
south  ``clk``                input      M5     1      119.388
east   ``wgt_tdata[127:0]``   output     M4     128    45.084 to 109.884
east   ``wgt_tdest[4:0]``     output     M4     5      110.364 to 112.428
east   ``wgt_tlast``          output     M4     1      112.908
east   ``wgt_tready``         input      M4     1      113.436
east   ``wgt_tvalid``         output     M4     1      113.964
=====  =====================  =========  =====  =====  ==================

The supply pins are the full-length straps of the two upper grid layers,
and the top's grid must connect to the M9 straps, which are the supply
points of the drop analysis (see Static IR drop). The M9 straps keep the
places and width of release 2.0: VDD and VSS alternate 3.6 um apart at their
centres, a pair every 21.6 um. The M8 straps below them are pins too, but
not supply points. The straps below are those of the layout of run 16.

=======  =====  ==========  =====  ========  ========  =================  ==================
Net      Layer  Straps      Count  Width um  Pitch um  Centres um         Extent um
=======  =====  ==========  =====  ========  ========  =================  ==================
``VDD``  M8     horizontal  22     2.000     7.200     4.415 to 155.615   x 1.620 to 237.114
``VDD``  M9     vertical    11     1.600     21.600    11.220 to 227.220  y 1.071 to 157.959
``VSS``  M8     horizontal  22     2.000     7.200     1.415 to 152.615   x 1.620 to 237.114
``VSS``  M9     vertical    11     1.600     21.600    7.620 to 223.620   y 0.415 to 157.959
=======  =====  ==========  =====  ========  ========  =================  ==================

The grid below the pins (:doc:`plan`, "Power grid"): M5 straps 0.216 um
wide in pairs every 5.4 um, M6 0.544 um every 10.8 um, M7 0.544 um every
21.6 um, each layer centred on the core, and M1 and M2 rails on every row.

Clocks and modes
----------------

=====  ===========  ========  ===================  ===========================
Mode   Clock        Period    Uncertainty          Inputs held
                              (setup, hold)
=====  ===========  ========  ===================  ===========================
func   ``clk``      740.7 ps  22 ps, 8 ps          ``test_mode`` = 0,
                                                   ``scan_en`` = 0
func   ``apb_clk``  10 ns     250 ps, 8 ps
shift  both         10 ns     250 ps, 8 ps         ``test_mode`` = 1
=====  ===========  ========  ===================  ===========================

``clk`` and ``apb_clk`` are asynchronous in both modes, and the APB bridge
is the only crossing between them. Every clock gate takes its test enable
from ``scan_en``, so all flops are clocked while ``scan_en`` is 1.

In mode ``shift`` the tester must:

* hold ``test_mode`` at 1, which routes the reset ports past their
  synchronizers and enables the ``scan_out`` gates,
* drive ``clk`` and ``apb_clk`` in phase from one 10 ns tester cycle,
* drive ``scan_en`` against ``clk`` within the 4.0 ns budget below,
* hold ``rst_n`` and ``apb_rst_n`` high while shifting, as the shift
  simulation does,
* shift at least 1,061 cycles to load or unload the longest chain, and
  expect each chain to invert its data end to end when its length is odd,
  because the scan flops have only an inverting output.

The chain lengths below are traced from the routed netlist of release 3.1
(run 32, ``make signoff``) by the scan shift check, which shifted through
every chain without a mismatch. The 15,972 scan flops are every register
except the six flops of the two reset synchronizers and the weight valid
register, whose asynchronous clear no scan flop of the kit has. That
register is reset in ``shift`` through the bypassed port reset.

===========  ===========  =====  =============  ==========================
Chains       Clock        Flops  End to end     Ports
===========  ===========  =====  =============  ==========================
0 and 1      ``clk``      1061   inverted       ``scan_in[n]`` to
                                                ``scan_out[n]``
2 to 14      ``clk``      1060   not inverted   ``scan_in[n]`` to
                                                ``scan_out[n]``
15           ``apb_clk``  70     not inverted   ``scan_in[15]`` to
                                                ``scan_out[15]``
===========  ===========  =====  =============  ==========================

Capture cycles and test patterns are not part of the hand-off. The shift
simulation covers shifting only.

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

The top holds these budgets with propagated clocks and the 5% derate on
the block instance, either through the timing models or flat, with
``plumbline.v`` and its parasitics read by ``read_spef -path`` on the
instance. Use at the top gives the rules for each.

Resets
------

Both resets are asynchronous and active low, and each can be asserted
alone, in any order, at any time. Each passes three flops of its own clock,
so both its assertion and its release are synchronous inside the block. :doc:`interface` gives what
each reset clears and what the ports show during it, in short:

=============  ========================  ================================
Reset          Domain                    Ports during reset
=============  ========================  ================================
``rst_n``      datapath, empty flags,    ``wgt_tvalid`` low from the
               register file, counters,  assertion, ``chan_tready`` and
               core side of the bridge   ``sched_ready`` low from the
                                         fourth ``clk`` edge, APB
                                         accesses end with PSLVERR
``apb_rst_n``  APB side of the bridge    ``apb_pready`` low
=============  ========================  ================================

``wgt_tvalid`` falls as ``rst_n`` asserts, without a ``clk`` edge, through
the asynchronous clear of its register, so a sink never sees a beat at an
edge with ``rst_n`` low, at power-up included. ``chan_tready`` and
``sched_ready`` follow the synchronizer and can take a transfer at the first
three ``clk`` edges that see ``rst_n`` low, before the rest of the core
enters reset.

Each reset must stay low for at least 4 ``apb_clk`` periods and 16 ``clk``
periods, whichever is longer. At the operating periods this is 40 ns, set
by ``apb_clk``, and in mode ``shift`` it is 160 ns. ``test_mode`` and
``scan_en`` must be held at 0 in operation.

Power
-----

The figures below are at TT (0.7 V, 25 C) for the routed netlist of
the whole sign-off build of release 2.1 (run 16: ``make signoff`` with ``--record`` on a fresh clone of commit 120e97d, which the release run on commit b830840 repeats), with the layout's own extraction. The activity comes from the
testbench's runs ``idle`` and ``workload`` on that netlist, with ``clk`` at
the constraints' period, over the windows that the testbench marks. The
idle window is 20,000 cycles without traffic (14.8 us), and the load window
(66.2 us) holds three back-to-back weight sets of 16 groups with channel
reports between them. ``make power`` prints the table and writes it to
``build/plumbline/power/figures.txt`` and
``build/plumbline/power/figures.csv``.

=======================================  ========  ========
Power at TT, mW                          Idle      Load
=======================================  ========  ========
standard cells, clock tree included      1.362     43.234
clock tree alone                         0.873     7.276
SRAM macros, estimate                    2.320     9.075
total                                    3.683     52.309
leakage, standard cells                  0.237     0.173
leakage, SRAM macros, estimate           2.320     2.320
leakage, total                           2.557     2.493
=======================================  ========  ========

The idle standard-cell power, clock tree included, is 3.15% of the load's,
against the specification's limit of 15%. The 84 spare flip-flops are
clocked from the ungated ``clk`` tree; ``make power`` measures their cost
on this netlist as 0.166 mW at idle: 0.138 mW of their own and 0.027 mW
for the 41.2 fF of their clock pins on the tree's nets (C V^2 f at 0.7 V).
The tree buffers that reach them also drive other registers and are not
counted. The SRAM figures come from the kit's fakeram Liberty views
(``fakeram_256x64.lib`` and ``fakeram7_256x32.lib``), which are typical only
and model no real memory, so they are estimates. Their leakage of 0.129 mW
a macro is most of the idle power. Glitches are not counted, because the
simulation has no cell delays.

The sign-off run's own power check on the same layout gives 87.1 mW for
the workload. It takes the activity over the whole run and adds 2 mW to
each of the 18 macros (36 mW), and the drop analysis below rests on it. A
chip supply budget should use that figure until real memory views exist.

Static IR drop
--------------

The specification's limit of 3% per rail covers the block's own drop and
the drop of the chip's grid above it together, because the two add. The
block keeps at most 2.1% per rail as its share, a goal of the project's
sign-off configuration, so that every release leaves the chip's grid at
least 0.9%. The figures below are the drop check of the whole sign-off build of release 2.1 (run 16: ``make signoff`` with ``--record`` on a fresh clone of commit 120e97d, which the release run on commit b830840 repeats).

======  ================  ==============  ==============  =========================
Rail    Block drop        Block share     Limit           Left for the chip's grid
======  ================  ==============  ==============  =========================
VDD     0.72% (5.06 mV)   2.1% (14.7 mV)  3% (21.0 mV)    2.28% (15.94 mV)
VSS     0.86% (5.99 mV)   2.1% (14.7 mV)  3% (21.0 mV)    2.14% (15.01 mV)
======  ================  ==============  ==============  =========================

A chip grid planned for this release may lose the last column. One planned
to serve later releases of the block as well should keep to 0.9% per rail,
which the block's share guarantees.

The analysis is static and ran at a supply of 0.70 V, the TT supply of the
power figures, so the millivolts above are of 0.70 V. At the SS timing
corner's 0.63 V the limit is 18.9 mV. The drop at 0.63 V was not computed.
Switching current scales with the supply, so its part of the drop keeps its
percentage. Leakage at SS and 100 C was not analyzed, so figures at 0.63 V
are estimates.

The drop was measured under these conditions:

* 87.1 mW in all, each instance at its own power in the workload, and each
  SRAM macro at its Liberty power plus 2 mW.
* Ideal supplies on the block's M9 pins, VDD and VSS each on its 11
  straps, each held at the supply over its whole length. The sign-off
  configuration names no supply points of its own, so the check feeds
  each net over its block pins on their highest layer. The M8 straps are
  not supply points.
* The kit's resistance of each layer and via.

The worst VDD drop is at lane 0's partial-sum registers at (22.9, 121.2) um,
and the worst VSS drop at lane 0's mantissa registers at (22.8, 132.8), both
between the west column and the first macro of bank 0, about 10 um from the
nearest M9 strap of their net. ``make ir-layers`` splits them by layer:
about 1.1 mV in the rails and their V1 vias, 1 mV in M6, 0.5 to 0.8 mV in
M7, and less in each other layer. The chip's grid must therefore bring each
rail to every M9 strap of the block along its length. A grid that meets
only some straps, or meets them at a few points, adds drop inside the block
that this analysis does not include. Dynamic drop and current density were
not checked.

The 8-lane derivative
---------------------

``plumbline_l8`` is the same RTL as the 4-lane block with eight MAC lanes
(design_l8.json sets ``PLUMBLINE_LANES`` = 8), laid out on its own outline
and signed off as a block of its own. ``make CONFIG=plumbline_l8 handoff``
builds and checks its views in ``build/plumbline_l8/views`` and hands them
over as the library ``plumbline_l8`` in ``build/plumbline_l8/handoff``.
Its files, its cell and its netlist's module are named ``plumbline`` like
the 4-lane block's, so a top uses one of the two libraries for an instance,
never both; the Liberty libraries inside are ``plumbline_l8_func_SS``,
``plumbline_l8_func_FF``, ``plumbline_l8_shift_SS`` and
``plumbline_l8_shift_FF``, and the ``MANIFEST`` states 8 lanes. Every
figure in this section is from the derivative's release run of release
2.3, run 24 (``make CONFIG=plumbline_l8 signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit 1612606 with an empty HOME), whose layout is the
same DEF as run 23's.

What does not change
~~~~~~~~~~~~~~~~~~~~

The ports, their names, directions, layers, edges and order, the clocks and
modes, the port budgets, the resets and the register map are those of the
4-lane block, and the rules of "Use at the top", "Clocks and modes",
"Timing budgets" and "Resets" above hold as written, the reset bound of
740.7 ps included. ``scripts/views/pin_order.py`` compares the 461 signal
pins of the derivative's LEF with the 4-lane LEF one by one in their order
along each edge and finds them equal. The function differs only in speed:
the derivative forms a weight set of the workload in 17,592 cycles against
29,880 (runs/release-2.2.rst gives the phases).

Outline, pins and supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ==========================================
Item                Value
==================  ==========================================
die                 256.370 x 170.914 um (43,817 um2)
core                253.098 x 168.750 um, 62.01% starting utilization
signal pins         M4 on the west and east edges, M5 on the south edge
signal routing      M2 to M7
power               M8 and M9 straps as the block's power pins
==================  ==========================================

Only the positions along the edges differ from the 4-lane block, as
``scripts/power/pin_table.py`` prints them from run 24's routed DEF:

=====  =====================  =========  =====  =====  ==================
Edge   Pins                   Direction  Layer  Count  Along the edge, um
=====  =====================  =========  =====  =====  ==================
west   ``sched_data[63:0]``   input      M4     64     5.004 to 55.452
west   ``sched_ready``        output     M4     1      56.220
west   ``sched_valid``        input      M4     1      57.036
west   ``chan_tdata[127:0]``  input      M4     128    57.852 to 159.516
west   ``chan_tdest[4:0]``    input      M4     5      160.332 to 163.500
west   ``chan_tlast``         input      M4     1      164.316
west   ``chan_tready``        output     M4     1      165.132
west   ``chan_tvalid``        input      M4     1      165.900
south  ``rst_n``              input      M5     1      5.004
south  ``apb_rst_n``          input      M5     1      5.100
south  ``apb_clk``            input      M5     1      5.196
south  ``test_mode``          input      M5     1      5.292
south  ``scan_en``            input      M5     1      5.388
south  ``scan_in[15:0]``      input      M5     16     5.484 to 6.924
south  ``scan_out[15:0]``     output     M5     16     7.020 to 8.460
south  ``apb_psel``           input      M5     1      8.556
south  ``apb_penable``        input      M5     1      8.652
south  ``apb_pwrite``         input      M5     1      8.748
south  ``apb_paddr[11:0]``    input      M5     12     8.844 to 9.900
south  ``apb_pwdata[31:0]``   input      M5     32     9.996 to 12.972
south  ``apb_pstrb[3:0]``     input      M5     4      13.068 to 13.356
south  ``apb_prdata[31:0]``   output     M5     32     13.452 to 16.428
south  ``apb_pready``         output     M5     1      16.524
south  ``apb_pslverr``        output     M5     1      16.620
south  ``clk``                input      M5     1      108.588
east   ``wgt_tdata[127:0]``   output     M4     128    45.084 to 121.020
east   ``wgt_tdest[4:0]``     output     M4     5      121.596 to 123.996
east   ``wgt_tlast``          output     M4     1      124.620
east   ``wgt_tready``         input      M4     1      125.196
east   ``wgt_tvalid``         output     M4     1      125.820
=====  =====================  =========  =====  =====  ==================

The west and east pins spread over the taller edges, with ``wgt_tdata[0]``
at its 4-lane position. The south pins from ``rst_n`` to ``apb_pslverr``
stand at two M5 tracks (0.096 um) from 5.004 um, inside the 15.6 um west
column, and ``clk`` enters through the gap between the two middle pairs at
108.588 um. Release 2.2 had the south pins at the 4-lane positions and
``clk`` at 125.964 um ("Changes from release 2.2" below).

=======  =====  ==========  =====  ========  ========  =================  ==================
Net      Layer  Straps      Count  Width um  Pitch um  Centres um         Extent um
=======  =====  ==========  =====  ========  ========  =================  ==================
``VDD``  M8     horizontal  23     2.000     7.200     6.755 to 165.155   x 1.620 to 254.718
``VDD``  M9     vertical    12     1.600     21.600    11.220 to 248.820  y 1.071 to 169.839
``VSS``  M8     horizontal  24     2.000     7.200     3.755 to 169.355   x 1.620 to 254.718
``VSS``  M9     vertical    12     1.600     21.600    7.620 to 245.220   y 1.071 to 170.355
=======  =====  ==========  =====  ========  ========  =================  ==================

The M9 straps keep the 4-lane pitch and width, 12 of each net in place of
11, and the grid below them is the 4-lane grid centred on the wider core.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make CONFIG=plumbline_l8 views-check`` on run 24's views, as above:

=====  ======  ===================  ===================  ===========  ============
Mode   Corner  Setup, ps            Hold, ps             Port slacks  Largest port
               project / hand-off   project / hand-off   compared     gap, ps
=====  ======  ===================  ===================  ===========  ============
func   SS      13.934 / 13.934      25.910 / 25.910      856          0.001
func   FF      158.845 / 158.845    9.105 / 9.105        856          0.001
shift  SS      81.036 / 81.036      25.910 / 25.910      922          0.001
shift  FF      381.883 / 381.883    9.105 / 9.105        922          0.001
=====  ======  ===================  ===================  ===========  ============

=====  ======  ========  ===============  ===============
Mode   Corner  Checks    Optimistic, ps   Pessimistic, ps
=====  ======  ========  ===============  ===============
func   SS      806       0.69             14.95
func   FF      806       0.20             7.56
shift  SS      874       0.74             14.95
shift  FF      874       0.35             7.56
=====  ======  ========  ===============  ===============

With the top's reset lines of "Use at the top", the ``func`` model at SS
gives 573.80 ps on ``rst_n`` against 573.77 ps flat, and 650.21 ps on
``apb_rst_n`` against 650.23 ps.

Scan chains
~~~~~~~~~~~

The derivative has 20,533 scan flops, every register except the six of the
two reset synchronizers and the weight valid register, in the same 16 chains
and ports. The scan shift check of run 34 shifted through every chain of the
routed netlist without a mismatch. The tester must shift at least 1,365 cycles to load or unload the
longest chain; the other rules of mode ``shift`` are those above.

===========  ===========  =====  =============  ==========================
Chains       Clock        Flops  End to end     Ports
===========  ===========  =====  =============  ==========================
0 to 3       ``clk``      1365   inverted       ``scan_in[n]`` to
                                                ``scan_out[n]``
4 to 14      ``clk``      1364   not inverted   ``scan_in[n]`` to
                                                ``scan_out[n]``
15           ``apb_clk``  70     not inverted   ``scan_in[n]`` to
                                                ``scan_out[n]``
===========  ===========  =====  =============  ==========================

Power and drop
~~~~~~~~~~~~~~

Power at TT of run 24's routed netlist with the layout's extraction and
the bench's ``idle`` and ``workload`` activity on that netlist (``make
CONFIG=plumbline_l8 power``), under the conditions of "Power" above:

=======================================  ========  ========
Power at TT, mW                          Idle      Load
=======================================  ========  ========
standard cells, clock tree included      1.524     62.114
clock tree alone                         0.991     9.834
SRAM macros, estimate                    2.320     13.821
total                                    3.844     75.935
leakage, standard cells                  0.226     0.166
leakage, SRAM macros, estimate           2.320     2.320
leakage, total                           2.547     2.487
=======================================  ========  ========

The idle standard-cell power, clock tree included, is 2.45% of the load's
(limit 15%). The 117 spare flip-flops cost 0.2305 mW: 0.1925 mW of their
own and 0.0380 mW for the 57.38 fF of their clock pins on the tree at idle.
The sign-off run's own power check gives 110.0 mW for the workload, with 2 mW added to
each of the 18 macros; a chip supply budget should use that figure.

The drop check of run 24, under the conditions of "Static IR drop" above:

======  ================  ==============  ==============  =========================
Rail    Block drop        Block share     Limit           Left for the chip's grid
======  ================  ==============  ==============  =========================
VDD     0.67% (4.67 mV)   2.1% (14.7 mV)  3% (21.0 mV)    2.33% (16.33 mV)
VSS     0.66% (4.65 mV)   2.1% (14.7 mV)  3% (21.0 mV)    2.34% (16.35 mV)
======  ================  ==============  ==============  =========================

The worst VDD drop is at a clock buffer of the sequencer at (125.0, 119.6)
um and the worst VSS drop at a clock buffer of lane 4 at (131.3, 125.3) um,
both in lane 4's column just below bank 0. The chip's grid must bring each rail to every M9 strap of the block
along its length, as for the 4-lane block.


Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 changes the derivative's floorplan: the macros of both banks
move west and closer together, the lanes are held in the columns of their
macros, and the control units have the 38 um east of the last pair. The
outline, the supply straps, the pin names, edges and order and the port
budgets do not change. Every view is new: the GDS, the LEF (pin positions),
the netlist (repair chose other buffers and sizes), the SPEF and the
Liberty models (new arc values, same pins and arcs). A top that placed
release 2.2 must move the wires to these pins
(``scripts/views/moved_pins.py`` on the routed DEFs of runs 21 and 23):

=====================  =====  ===================  ===================
Pins                   Layer  Release 2.2, x um    Release 2.3, x um
=====================  =====  ===================  ===================
``apb_rst_n``          M5     5.388                5.100
``apb_clk``            M5     5.772                5.196
``test_mode``          M5     6.156                5.292
``scan_en``            M5     6.540                5.388
``scan_in[15:0]``      M5     6.924 to 12.684      5.484 to 6.924
``scan_out[15:0]``     M5     13.068 to 18.828     7.020 to 8.460
``apb_psel``           M5     19.212               8.556
``apb_penable``        M5     19.596               8.652
``apb_pwrite``         M5     19.980               8.748
``apb_paddr[11:0]``    M5     20.364 to 24.588     8.844 to 9.900
``apb_pwdata[31:0]``   M5     24.972 to 36.876     9.996 to 12.972
``apb_pstrb[3:0]``     M5     37.260 to 38.412     13.068 to 13.356
``apb_prdata[31:0]``   M5     38.796 to 50.700     13.452 to 16.428
``apb_pready``         M5     51.084               16.524
``apb_pslverr``        M5     51.468               16.620
``clk``                M5     125.964              108.588
=====================  =====  ===================  ===================

All are on the south edge at y = 0.042 um, 122 of the 461 signal pins; the
ranges run from the lowest bit. ``rst_n`` stays at 5.004 um, and the west
and east pins do not move. In release 2.2 the pins east of 25.6 um already
lay under bank 1's first pair. The new macro placement puts every south pin
east of 17.2 um under a macro of that pair or its pin channel, and the row
closes up to two tracks so that all of it
fits in the west column beside its port registers. The pins from
``apb_rst_n`` to ``scan_out[10]`` would have stayed clear of the macros at
their old places, but they move with the row, because keeping them would
need a west column of about 24 um, the room that this release gives to the
east end. ``clk`` moves into the centre gap, which the new placement puts
between the two middle pairs.

The 1.5 GHz speed grade
-----------------------

``plumbline_1g5`` is the 4-lane block with ``clk`` at 1.5 GHz (666.6 ps),
built to replace ``plumbline`` without a floorplan change at the top.
``make CONFIG=plumbline_1g5 handoff`` builds and checks its views in
``build/plumbline_1g5/views`` and hands them over as the library
``plumbline_1g5``. As for the derivative, the cell, the files and the
netlist's module are named ``plumbline``, the Liberty libraries are
``plumbline_1g5_func_SS``, ``plumbline_1g5_func_FF``,
``plumbline_1g5_shift_SS`` and ``plumbline_1g5_shift_FF``, and the
``MANIFEST`` states 4 lanes.

What does not change
~~~~~~~~~~~~~~~~~~~~

The RTL, the function, the cycle counts, the register map, the ports and
their budgets in absolute time are those of the 4-lane block. The outline,
the pins and the supply straps are release 2.1's: ``make lef-pins`` finds
the speed grade's LEF footprint and all 463 pins (461 signal pins, ``VDD``
and ``VSS``) equal to release 2.1's in name, direction, layer and shape,
and the floorplan comparison finds the die, the core, the pins and the 18
macros at release 2.1's places. A top that placed release 2.1 keeps its
floorplan, its wires to the pins and its grid over the block. The scan
chains hold the same 15,973 flops in the same 16 chains and ports, those on
``clk`` with 1,060 or 1,061 flops, and the scan shift check shifts through
every chain of the routed netlist; the order inside a chain follows this
layout's tree.

What changes
~~~~~~~~~~~~

* Timing views: every Liberty model is new, with the block's arcs at
  666.6 ps. The constraints of "Use at the top" hold with the ``clk``
  period of 666.6 ps, and every bound written there as 740.7 ps (the reset
  ports into their first synchronizer stage, the crossings) becomes 666.6
  ps. The port budgets stay in absolute time, so each interface keeps
  less of the period inside the block (314.6 ps from the channel ports,
  344.6 ps from the schedule ports, 274.6 ps to the weights ports).
* The netlist, the GDS and the SPEF are new: synthesis at the shorter
  period and repair chose other cells, 13.30% of them SLVT (14.17% in
  release 2.1).
* Power rises with the clock, and the sign-off power counts each SRAM
  macro at 2.25 mW in place of 2 mW.

``make CONFIG=plumbline_1g5 views-check`` compares the hand-off views with
the routed layout:

=====  ======  ===================  ===================  ===========  ============
Mode   Corner  Setup, ps            Hold, ps             Port slacks  Largest port
               project / hand-off   project / hand-off   compared     gap, ps
=====  ======  ===================  ===================  ===========  ============
func   SS      18.172 / 18.172      28.024 / 28.024      856          0.001
func   FF      138.678 / 138.679    10.577 / 10.577      856          0.001
shift  SS      111.565 / 111.565    28.024 / 28.024      922          0.001
shift  FF      369.694 / 369.694    10.577 / 10.577      922          0.001
=====  ======  ===================  ===================  ===========  ============

The models are at most 0.32 ps optimistic and 14.65 ps pessimistic at SS
against the flat netlist on the 806 port checks of ``func``. These setup
figures come from the views' own parasitics; sign-off's extraction gives
the block +27.8 ps.

Estimates
---------

* The 18 SRAM macros have typical Liberty views only, so every timing figure
  at SS and FF that involves them is an estimate, and the constraints derate
  them by 10%, twice the cells' derate.
* Their power comes from the same views, and the drop analysis adds 2 mW
  for each.
* Their cells in the GDS are empty, as the kit ships them, so DRC and LVS do
  not see inside them, and the chip's layout must supply their contents
  within the LEF's outline and pins.

Open items
----------

* Real memory views for timing at SS and FF, power and layout.
* The drop at 0.63 V, the dynamic drop and the current density.
* Capture cycles and test patterns for the scan chains.
