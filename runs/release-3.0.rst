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

Repair spent SLVT on the worst paths at every stage; the flow's share of
SLVT cells in attempt 1b (limit 32%):

===============  =========  =======
Stage            SLVT       Share
===============  =========  =======
placement        9,501      12.38%
clock tree       8,674      10.92%
global route     10,759     13.45%
routed           10,759     13.45%
===============  =========  =======

Repair after the tree sets the flops back to LVT, which lowers the share
there. The flow counts cells of LEF class CORE alone (79,981); ``make
vt-share`` counts every standard cell but taps and fill (80,865) and gives
13.30%. The routed layout kept no violation, so the ECO stage on the routed
database had nothing to fix and was not run.

The routed column is ``make path-classes`` on the routed netlist with the
parasitics of sign-off's slack check. The weights port class, 37.6 ps short
on release 2.1's layout at the new period, meets with +43.0 ps: its worst
path now runs from ``wgt_tready`` through seven SLVT cells with no hold
buffer on the trunk, where release 2.1 carried two (62 ps). The channel
port's worst path ends at a data register of the ingest (+33.6 ps); the
beat-slot gates' enables are no longer the worst of that class.

.. image:: release-3.0-units.png
   :width: 640

The placement of attempt 1b coloured by unit (``make CONFIG=plumbline_1g5
maps``): release 2.1's macros in two banks along the north and south edges,
lane 0 (red) and lane 1 (orange) in the west half of the band between them,
lanes 2 (yellow) and 3 (green) at its centre, the sequencer (blue) across
the band beside the lanes it feeds, the lane-sum tree and accumulators
(cyan) among lanes 1 and 2, the scalar unit (violet), the shared unit
(white) and the output unit (pink) at the east end, and the ingest unit
(brown) with the register file (olive) at the south-west corner. The estimated congestion of this placement has its median bin at 36%
of capacity and 0.08% of the bins above 100%.

The drop-in keeps release 2.1's core, so the synthesis at 666.6 ps starts
at 62.23% of it (+0.23 points, 155 more cells and 65 um2 more of cell area
in synthesis than at 740.7 ps) and routes at 67.89% (67.83% in 2.1). That
growth bought the 74.1 ps that the period took from every path.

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

Sign-off
--------

Run 28 is the whole sign-off run of attempt 1b's layout, ``make
CONFIG=plumbline_1g5 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
163b3a5 beside the lock with an empty HOME. It rebuilt the same DEF
(8334dc8a, as in CI) and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  mutants      2 of 2 items passed, 1573 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 99 s
   SIGNOFF PASS plumbline_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   drop/VDD : 0.97771 % (at most 3), 6.84 mV at clkbuf_leaf_16_u_mac_array_g_lane_0__u_lane__01531_ (23.058, 119.07)
   drop/VSS : 1.072 % (at most 3), 7.5 mV at clkbuf_leaf_16_u_mac_array_g_lane_0__u_lane__01531_ (23.058, 118.8)
   port_skew/func/SS/clk : 0.013455 ns (at most 0.03333), 0 of 730 port registers over

Its figures replace nothing: runs/signoff.csv gains the rows of
``plumbline_1g5`` beside those of the released configurations.

Run 29 is the release run, ``make CONFIG=plumbline_1g5 signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of d8eed01 (release 3.0) with an
empty HOME. It rebuilt DEF 8334dc8a again, with the bench byte-equal to the
lock, and ended in 50 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 74 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS plumbline_1g5: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of run 28 repeats.

Run 30 is the release run of the 4-lane block on the same commit, ``make
signoff SIGNOFF_FLAGS=--release`` on a fresh clone of d8eed01 with an empty
HOME, since the constraints and scripts that it reads changed. It rebuilt
release 2.1's DEF (05fa2c3c) and ended in about an hour with release 2.1's
figures (setup +34.0 ps, hold +7.5 ps, drop 0.72% and 0.86%, 87.1 mW):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1581 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 106 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 31 is the derivative's release run on the same commit, ``make
CONFIG=plumbline_l8 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
d8eed01 with an empty HOME. It rebuilt release 2.3's DEF (2ce87233) and
ended in about two hours with release 2.3's figures (setup +16.9 ps, hold
+9.4 ps, drop 0.67% and 0.66%, 110.0 mW):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2794 s
   PASS  mutants      2 of 2 items passed, 4010 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 396 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS plumbline_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All three configurations are thus signed off with the release bars on the
3.0 commit.

What the speed cost
-------------------

Release 2.1 is run 16 (its power from ``make power`` on the same DEF in
run 25's build), release 3.0 is run 28 and ``make CONFIG=plumbline_1g5
power`` on the same DEF. Power is at TT with the bench's activity at each
release's own clock.

======================================  ====================  ====================
Figure                                  2.1, 1.35 GHz         3.0, 1.5 GHz
======================================  ====================  ====================
synthesized cells                       70,928                71,083
placed cells (sign-off)                 80,121                80,865
standard-cell area                      12,549.6 um2          12,572.5 um2
utilization, start and routed           62.05%, 67.83%        62.23%, 67.89%
SLVT share of cells                     14.17%                13.30%
leakage, standard cells, idle           0.237 mW              0.208 mW
hold buffers, of them only on scan      1,197, 357            1,236, 350
setup at SS                             +34.0 ps              +27.8 ps
hold at FF                              +7.5 ps               +8.8 ps
setup in shift at SS                    +114.6 ps             +120.5 ps
wire                                    649,382 um            652,826 um
standard cells, idle and load           1.362, 43.234 mW      1.277, 47.624 mW
with the SRAM estimate, load            52.309 mW             57.451 mW
idle ratio                              3.15%                 2.68%
sign-off power, workload                87.1 mW               96.6 mW
energy per weight set, all              1.158 uJ              1.144 uJ
energy per weight set, standard cells   0.957 uJ              0.949 uJ
drop, VDD and VSS                       0.72%, 0.86%          0.98%, 1.07%
RTL changes                             none                  none
======================================  ====================  ====================

The energy of a weight set is the load power times 29,880 cycles at the
bench's period (22.135 us at 740.8 ps, 19.918 us at 666.6 ps). The drop
grows with the macros' 2.25 mW and the faster clock and stays within the
block's share of 2.1%.

The speed grade costs 0.2% of cell area, 0.5% of wire, 6.2 ps of setup
margin and 10% of load power (11% in sign-off's power figure, which also
counts the macros at 2.25 mW), and the energy per weight set falls by about
1%, since the same work finishes in 10% less time.
The synthesis at the shorter period and the repair spent their room on the
worst paths with fewer SLVT cells than release 2.1's layout used, so
leakage and the idle ratio fell. No RTL change was made, so no cycle
figure moved.

What failed or went unchecked
-----------------------------

* Attempt 1a stopped twice before routing: at placement on the spare
  search and after the tree on the sequencer and the beat-slot gate
  enables. Neither was routed.
* The chain check first reported chain 13 empty in attempt 1b, because it
  did not follow a CKINVDCx20 inverter that repair had put on the chain;
  the stitching was whole, and the check now follows clock inverters.
* The first CI run of the three configurations ran out of memory: the
  router rule check of the speed grade's layout checks was killed at 7 GB
  beside those of both released layouts. CI now compares the derivative's
  routed DEF with release 2.3's sum instead of running its sign-off layout
  checks.
* The memory paths rest on the macros' typical views with a 10% derate.
  The worst write keeps +65.8 ps routed.
* The tree's skew was not used on purpose: no useful skew was set on any
  path, and the memory clocks keep the tree's balanced arrival.
* Power at 1.35 GHz of the speed grade's layout was not measured; the
  comparison takes each release at its own clock.
