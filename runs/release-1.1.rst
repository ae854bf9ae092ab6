Release 1.1
===========

Release 1.1 adds spare cells to release 1.0 and leaves the RTL unchanged.
Its layout is run 12, built by ``make final`` from commit 5d17164 and
unchanged since. Release 1.1 is commit eff978e on main, which holds that
layout's whole sign-off record.

Spare cells
-----------

``flow/spares.tcl`` places 92 groups after global placement, as
doc/plan.rst ("Spare cells") derives them: 58 on the 20 um grid, 24 beside
the update adders (three for each) and 10 over the control units east of
the lanes. The floorplan check counts them on the routed DEF::

  PASS spare groups: 92 groups, east 10, grid 58, lane 24
  PASS spare inputs: 0 open
  PASS spare flops: plain flops, clocked from the clk tree, outside the scan chains
  PASS spares at the update adders: 8 adders with 3 lane groups or more within 10.0 um
  PASS spare share: 1380 spare cells with ties of 91632 cells, 1.51%, 0 in use

=====================  =====
Cell                   Count
=====================  =====
INVx1_ASAP7_75t_L      184
NAND2x1_ASAP7_75t_L    184
NOR2x1_ASAP7_75t_L     184
NOR4xp75_ASAP7_75t_L   184
AO21x1_ASAP7_75t_L     92
OA21x2_ASAP7_75t_L     92
AND4x1_ASAP7_75t_L     92
XOR2x1_ASAP7_75t_L     92
AO22x1_ASAP7_75t_L     92
DFFHQNx1_ASAP7_75t_L   92
TIELOx1_ASAP7_75t_L    92
=====================  =====

The same check fails on ``tests/cases/spare_group_missing.tcl``, which
removes the first lane group and opens one input of a grid spare::

  FAIL spare inputs: 1 open: spare_grid_0_nor4_0/B
  FAIL spares at the update adders: ...; short: u_mac_array/g_lane[0].u_lane/u_update_i: 2
  SPARES FAIL: 2 items

Slack where release 1.2 changes the logic
-----------------------------------------

Before the spares were planned, ``make update-slack`` read the eight update
adders' result registers on release 1.0 (run 11, sign-off parasitics). The
worst setup at their D pins was +82.7 ps (lane 0, Q adder, bit 6), bit 0 had
+102.0 ps or more, and the worst hold was +32.8 ps. The 1.2 term adds three
gate levels ahead of bit 0 and loads every D net with one more input, so
the spares for it were placed within a few microns of the registers.

Trial ECO
---------

The 1.2 change ran as a trial ECO (``make eco``) on the 1.1 candidate, run
12. It took 48 spares from 16 of the 24 lane groups, 0.3 to 9.2 um from the
first result register of their adder,
routed 192 nets with no router violation, none of them beyond the patch and
no clock net, and added 474 um of wire. ``signoff run --only
slack,electrical`` on the result, then ``make update-slack`` with its
parasitics:

===========================================  ==============  =============
Figure                                       Run 12          Trial ECO
===========================================  ==============  =============
setup, block, SS                             +14.8 ps        +13.9 ps
hold, block, FF                              +9.2 ps         +9.2 ps
setup at result bit 0, worst adder, SS       +110.1 ps       +13.9 ps
setup at result D pins, worst adder, SS      +98.1 ps        +13.9 ps
hold at result D pins, worst adder, FF       +37.6 ps        +42.3 ps
electrical                                   13 of 13 pass   13 of 13 pass
===========================================  ==============  =============

The first round met setup at SS and hold at FF, so no second spare plan
was tried. The bit-0 path of lane 0's Q adder becomes the block's worst
setup path, with 13.9 ps left.

Before and after
----------------

=====================================  ==================  ==================
Figure                                 Release 1.0 (run    Release 1.1 (run
                                       11)                 12)
=====================================  ==================  ==================
cells (the Vt report's count)          91,258              92,540
spare cells with ties                  none                1,380
cell area                              14,099 um2          14,252 um2
utilization, cells, taps and macros    67.30%              67.68%
SLVT share of cells                    11.16%              8.49%
standard-cell leakage, TT, idle        0.204 mW            0.176 mW
idle standard-cell power, TT           0.746 mW, 1.78%     1.305 mW, 3.09%
                                       of 41.987 mW        of 42.192 mW
clock tree power, TT, idle             0.427 mW            0.863 mW
setup, func, SS                        +18.2 ps            +14.8 ps
hold, func and shift, FF               +8.9 ps             +9.2 ps
wire length                            676,706 um          681,995 um
hold buffers, only on scan paths       343 of 1,209        344 of 1,051
sign-off power at TT                   86.0 mW             86.2 mW
=====================================  ==================  ==================

Power figures come from ``make power`` with the layout's own extraction.
The idle ratio rose by 1.3 points because the 92 spare flops hang on the
ungated ``clk`` tree, so its leaves toggle at idle, which costs 0.44 mW. The
ratio stays far under its limit of 15%.

Sign-off
--------

``signoff run --record`` on run 12 in the working repository ended ``SIGNOFF
PASS plumbline: 29 passed`` in 20 minutes and wrote runs/signoff.csv
(commit eff978e). ``make equiv-final`` proved the routed netlist equal to
the RTL, with the spare flops and gates in it, and ``make scan-shift``
passed 16 chains in 1,223 cycles with the spares out of the chains.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit eff978e
with an empty HOME rebuilt run 12 from the RTL, unattended, in 45 minutes.
Its own checks printed ``FOUR STATE PASS``, ``SCAN SHIFT PASS: 16 chains,
1223 shift cycles``, ``floorplan check: passed``, ``scan chain check:
passed``, ``SPARES PASS``, ``PASS SLVT share 8.49% of cells``, ``hold
buffers 1051, 344 of them only on scan paths``, ``VIEWS PASS`` and ``POWER
PASS``, and the sign-off run ended::

  PASS  faults       5 of 5 items passed, 46 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run
-------

A second spare plan was not needed and not tried. The spare flops are not
clock gated, and nothing tests a spare cell's function before it is used.
