Release 3.0: the 1.5 GHz speed grade
====================================

Release 3.0 adds the configuration ``plumbline_1g5``, the 4-lane block with
``clk`` at 666.6 ps on release 2.1's outline, macros and pins. The RTL, the
bench and its cases, the grid, the spare plan and the floorplan are those of
``plumbline``, and no RTL change was needed. The released configurations
keep their layouts: ``make released`` rebuilds ``plumbline`` to DEF
05fa2c3c and ``plumbline_l8`` to DEF 2ce87233 from scratch, with their
synthesized netlists byte-equal to their releases' (3b05961b, 883a031e).

Constraints
-----------

The ``clk`` period became a setting. Each SDC reads it once and every bound
of one period follows it:

==================  =====================================================
File                Change
==================  =====================================================
func.sdc            ``set clk_period $::env(CLK_PERIOD_PS)``; the clock,
                    the reset ports' bound and both crossing bounds take it
shift.sdc           the crossing bounds of capture take it
flow.sdc            as func.sdc, and the bound from ``rst_n``,
                    ``scan_en`` and ``test_mode`` into the apb domain
flow_1g5.sdc        new: ``rst_n`` through the bypass select at 5 ns, as
                    in flow_l8.sdc, since the path exists only in test
==================  =====================================================

Sign-off's modes pass ``CLK_PERIOD_PS`` (740.7 or 666.6), and
scripts/config/config.py fails when a mode's value and the design file's
``clk`` period differ (seen with the setting missing in plumbline.toml). On
``plumbline_1g5`` sign-off's layout checks read the exceptions at their new
period: ``exceptions``, ``constrained`` and ``sdc`` pass, 15 exceptions over
353 endpoints, longest max delay 0.6666 ns.

Measured before the first layout
--------------------------------

``make path-classes`` on release 2.1's routed DEF with the sign-off
parasitics of run 25 (the same DEF as run 16), at each period:

.. code-block:: text

   clk period 740.7 ps: WNS 34.0 ps, TNS 0.0 ps, 0 failing of 32649 endpoints
   clk period 666.6 ps: WNS -40.1 ps, TNS -4133.3 ps, 231 failing of 32649 endpoints

   class                       endpoints  failing  worst      TNS  depth   cell  wire    skew  CRPR
   out_unit -> out_unit             1936       37  -40.1   -955.8     19  655.6   5.6   -40.8  33.9
   port:wgt -> out_unit              140      136  -37.6  -2609.8      8  220.0  21.3       -   0.0
   port:chan -> ingest               527        6  -31.4   -113.7      6  132.6  19.7       -   0.0
   pm_seq -> arith_unit               79        2  -23.1    -25.3     14  617.1   2.5   -40.6   9.8
   pm_seq -> pm_seq                 4351       11  -22.1    -88.0     16  631.7   2.4   -41.3  25.8
   scalar_unit -> scalar_unit       3220       27  -21.7   -257.1     20  624.8   8.1   -45.2  29.0
   lane -> lane                    13187        7  -20.8    -59.5     15  591.0  13.8   -42.6   9.8
   arith_unit -> arith_unit         1136        4   -8.5    -20.8     12  614.1   3.4   -44.4  36.0
   out_unit -> regfile                21        1   -3.3     -3.3     19  607.5   2.5   -31.4   9.8
   memory write (pm_seq -> out_unit macro)   73  0   50.0      0.0      9  504.3  15.9   -34.2   9.8
   memory write (lane -> store macro)      1024  0   79.8      0.0      6  472.6  14.0   -38.1   9.8
   memory read (out_unit macro -> out_unit)  17  0  271.3      0.0      1  288.6  26.1   -51.7   9.8

The synthesis of the same RTL at 666.6 ps counts 71,083 cells (70,928 at
740.7 ps) and times at +46.9 ps with ideal clocks and no wires. The plan's
decisions from these tables are in doc/plan.rst ("1.5 GHz speed grade").

Attempts
--------

Every attempt starts from the synthesis at 666.6 ps on release 2.1's
floorplan. "Placed" is ``make path-classes`` on the placed DEF with ideal
clocks and the placement estimates, "tree" the same on the DEF after the
tree and its repair with propagated clocks, both at SS with OCV and 22 ps;
"flow" is the layout tool's own worst slack at the end of that stage.

=======  ====================================  ========  ========  ========  ===========  =========
Attempt  Change                                Placed    Tree      Flow,     Global       Routed,
                                                                   tree      route        sign-off
=======  ====================================  ========  ========  ========  ===========  =========
1a       clock gates in LVT, repair margin     +35.2 ps  -14.8 ps  -7.2 ps   not run
         30 ps after placement
1b       1a, the beat-slot gates in SLVT,      +42.1 ps  +5.6 ps   +10.3 ps  0 overflow,  +27.8 ps
         repair margin 15 ps after the tree                                  +14.5 ps     setup,
                                                                                          +8.8 ps
                                                                                          hold
=======  ====================================  ========  ========  ========  ===========  =========

Attempt 1a first stopped at placement: the update adder of lane 3 had its
result registers in the 7.3 um channel between macros 5 and 6 of bank 0,
and the spare search, stepping by ten sites, found no place for its three
groups. A second search by single sites places them (flow/spares.tcl); the
released layouts never reach it. After the tree (timed with the platform's clock wire
estimate, which the later tables replace by M5's, as the tree builder
uses) 1a missed by 14.8 ps in the sequencer (pm_seq to pm_seq, a gated launch branch 69 ps late after the
reconvergence credit) and by 12.4 ps from the channel port into the enable
of a beat-slot clock gate, whose clock arrives ahead of the mean. It went
back to the flow. 1b put those four gates in SLVT and raised the repair
margin after the tree, and met every class after the tree:

==========================  ========  ========  =========
Class, attempt 1b           Placed    Tree      Routed
==========================  ========  ========  =========
out_unit to out_unit        +42.1     +19.2     +27.8
lane to lane                +44.4     +23.3     +28.0
scalar_unit to scalar_unit  +48.0     +18.0     +28.9
channel port to ingest      over +50  +11.8     +33.6
schedule port to core_ctrl  over +50  +5.6      +30.5
weights port to out_unit    over +50  +20.0     +43.0
pm_seq to pm_seq            +44.2     +21.4     +36.1
==========================  ========  ========  =========

The routed column is ``make path-classes`` on the routed netlist with the
parasitics of sign-off's slack check. The weights port class, 37.6 ps short
on release 2.1's layout at the new period, meets with +43.0 ps: its worst
path now runs from ``wgt_tready`` through seven SLVT cells with no hold
buffer on the trunk, where release 2.1 carried two (62 ps). The channel
port's worst path ends at a data register of the ingest (+33.6 ps); the
beat-slot gates' enables are no longer the worst of that class.

Memory paths
------------

The memory classes rest on the macros' typical views with a 10% derate
and are listed apart at every stage of attempt 1b:

=====================================  ========  ========  =========
Memory class, worst path               Placed    Tree      Routed
=====================================  ========  ========  =========
write, sequencer into output buffer    +104.9    +33.9     +84.2
write, lane into a covariance macro    +156.7    +73.0     +65.8
write, scalar unit into its macro      +191.5    +222.1    +213.1
read, output buffer into out_unit      +243.4    +193.6    +194.8
read, covariance macro into a lane     +323.8    +284.9    +298.8
=====================================  ========  ========  =========

No memory path needed a register stage, and the memory clocks keep the
tree's balanced arrival.
