Release 2.1: the chip's share of the IR drop
============================================

Release 2.1 lays the 2.0 RTL (freeze 0074478) out again on the 2.0 outline
with a new power grid, so that the block's own drop stays within 2.1% per
rail and at least 0.9% of the specification's 3% stays for the chip's
grid. The plan and its derivation are in doc/plan.rst ("Power grid").
Nothing else changes: RTL, bench, outline, pins, floorplan, spare plan and
clock tree plan are those of 2.0.

Before
------

Run 15's layout, rebuilt from commit 33b4d4d on this machine (``make
final``, the same netlist as run 15), judged with ``signoff run --only ir``:
VDD 17.37 mV (2.48%) at lane 0's mantissa registers in the north-west
corner (22.7, 146.1) um, VSS 20.69 mV (2.96%) at the coupling memory in the
north-east corner (226.7, 137.2). ``make ir-layers`` found the causes: the
last VDD M8 strap lay 23 um below the north edge (M7 3.44 mV and M8 3.19 mV
at the VDD pin), the east 37 um had no VSS M7 strap, and the 0.12 um M5
straps with two-cut V5 vias took 4.5 mV. The same run with the new goal
(``--only ir,goals``) fails it: ``fail ir_drop_pct: 2.9554 (at most 2.1)``.

Grid runs
---------

Each trial ran the whole flow from the frozen netlist in a folder of its
own with its own strap settings (flow/config.mk PDN_M5 to PDN_M9), four
threads, and was judged with ``signoff run --only ir`` on the routed layout
(``-D layout=FOLDER``).

==========  =====================================  ==============  ==============  =========  ==========  ==============  ==============
Run         Grid                                   VDD             VSS             GR         GR wire,    Setup SS        Hold FF
                                                                                   overflow   um
==========  =====================================  ==============  ==============  =========  ==========  ==============  ==============
2.0         M5 0.12/5.4, M6 0.288/10.8, M7         2.48%, 17.37    2.96%, 20.69    0          820,127     +25.7 ps        +9.5 ps
            0.544/21.6, M8 1.6/21.6                mV, NW corner   mV, coupling
                                                                   memory
g1, M8 3.2  M8 3.2 um wide                         stopped at the
                                                   floorplan
g1          M5 0.12/2.7, M6 0.288/10.8, M7         0.89%, 6.26     1.03%, 7.22     0          816,433     +19.10 ps       +5.08 ps
            centred, M8 2.0/7.2                    mV, coupling    mV, coupling                           (flow)          (flow)
                                                   memory          memory
g2          M5 0.216/5.4, M6 0.544/10.8, M7        0.72%, 5.06     0.86%, 5.99     0          815,079     +34.0 ps        +7.5 ps
            centred, M8 2.0/7.2                    mV, lane 0      mV, lane 0
==========  =====================================  ==============  ==============  =========  ==========  ==============  ==============

Widths and pitches are in um (width/pitch of the pairs). The trial with M8
3.2 um wide stopped at the floorplan, since the layout tool's maximum width
of M8 is 2.0 um. The setup and hold of 2.0 and g2 are sign-off's (``--only slack,electrical`` for g2); those
of g1 are the flow's own final report, for which 2.0 reads +18.94 and
+10.04 ps. g2 is the plan of doc/plan.rst and was taken: g1 dropped more
and doubled the M2 to M5 via stacks, and its hold fell further. The plan
expected about 1.1% per rail; g2's V5 arrays got 24 cuts, six times the
estimate's. No grid failed to converge, so no third plan was needed.
Run 16 is g2 built again on a fresh clone: its DEF and netlist are the
same files (same checksums).

After: run 16
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 120e97d
beside the lock: ``SIGNOFF PASS``, 29 checks passing with lock, goals (3 of
3, ``ir_drop_pct`` 0.855 at most 2.1) and faults (7 of 7).

=====================================  ==================  ==================
Figure                                 2.0 (run 15)        2.1 (run 16)
=====================================  ==================  ==================
IR drop, VDD and VSS                   2.48% and 2.96%     0.72% and 0.86%
left for the chip's grid               0.52% and 0.04%     2.28% and 2.14%
setup, func, SS                        +25.7 ps            +34.0 ps
hold, func and shift, FF               +9.5 ps             +7.5 ps (shift),
                                                           +8.5 ps (func)
setup, shift, SS                       +170.1 ps           +114.6 ps
port registers off the mean, SS        12.5 ps             12.1 ps
global-route overflow, M2 to M7        0                   0
wire length                            652,810 um          649,382 um
placed cells                           80,361              80,121
SLVT share of cells                    10.25%              14.17%
leakage of the standard cells          0.180 mW            0.237 mW
standard cells, idle and load, TT      1.192 and 42.650    1.362 and 43.234
                                       mW                  mW
clock tree alone, idle and load        0.759 and 7.035 mW  0.873 and 7.276 mW
idle ratio                             2.79%               3.15%
sign-off power at TT                   86.5 mW             87.1 mW
spare flip-flops at idle               0.40 mW, scaled     0.166 mW, measured
                                       from 1.1
hold buffers, only on scan paths       354 of 1,196        357 of 1,197
scan flops in 16 chains                15,973              15,973
=====================================  ==================  ==================

What the grid cost. The wider M5 and M6 straps take 4.2% of M5's and 5.1%
of M6's routing capacity; wire length fell by 0.5%. The new layout is a
different placement and repair of the same netlist: setup at SS gained
8.3 ps and port skew 0.4 ps, while hold at FF lost 2.0 ps (still +7.5 ps),
shift setup at SS 55.5 ps (of a 10 ns period), and repair chose 3,120
more SLVT cells (14.17%, limit 32%), which with a clock tree 0.114 mW
dearer at idle raises the idle ratio from 2.79% to 3.15% (limit 15%). These
are within every limit, and the drop they buy leaves the chip's grid
2.14% or more per rail in place of 0.04%; they are listed here as the
grid's cost, and no run with the 2.0 grid and this placement exists to
split the cost between the grid and the placement's own variation.

The spare flip-flops' idle cost is measured on this layout for the first
time (``make power``, build/power/spares.txt): 0.166 mW for 84 flops, of
which 0.138 mW their own and 0.027 mW for their clock pins' 41.2 fF on the
tree. The clock buffers that reach them also serve other registers and are
not counted.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit b830840
with an empty HOME, beside the lock, about 49 minutes: ``SIGNOFF PASS
plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
with lock 3 of 3, goals 3 of 3, faults 7 of 7 and record 20 of 20. It
rebuilt the same layout (the DEF's checksum equals run 16's), the same
power table, and the figures of the record: drop 0.855%, setup +34.0 ps,
hold +7.5 ps, 87.1 mW, wire 649,382 um.

Unchecked and open
------------------

* The drop at 0.63 V, dynamic drop and current density.
* The rebuilt voltages of ``make ir-layers`` lie within 2 mV of the ir
  check's at every pin (median 0.2 mV); it is a diagnosis, not a check.
* Release 2.0's layout was rebuilt, not its release run repeated.

Summary as released
-------------------

Release 2.1 is commit b830840 on main, and its layout is run 16. The straps
of every grid layer are centred on the core, and M9, which carries the
supply pins, keeps the straps and places of 2.0. Among the LEF's pins only
``VDD`` and ``VSS`` change (doc/integration.rst). The signal pins keep
their names, edges, order and positions. At this release every figure of
doc/integration.rst came from run 16. Release 2.0 builds from its own
commit, cb73a49.

Figures of run 16 that the tables above leave out:

====================================  ======================================
Figure                                Run 16
====================================  ======================================
hold, func, SS                        +30.8 ps
SLVT share of cell area               10.44%
clock-domain crossings                628, every one listed
bench                                 12 of 12 runs on the RTL and on the
                                      synthesized and routed netlists, from
                                      three random starts and all ones
scan chains                           16, of which 15 on ``clk`` and one on
                                      ``apb_clk``
hand-off SDC against the constraints  at most 0.001 ps apart
models against flat timing            at most 0.84 ps optimistic
====================================  ======================================

Power at TT (0.7 V, 25 C) of run 16's routed netlist, from ``make power``
with the layout's own extraction and the bench's ``idle`` and ``workload``
activity, adds these rows to the standard cells and clock tree above. The
SRAM figures are estimates from the kit's typical-only fakeram Liberty
views.

=======================================  ========  ========
Power at TT, mW                          Idle      Load
=======================================  ========  ========
SRAM macros, estimate                    2.320     9.075
total                                    3.683     52.309
leakage, standard cells                  0.237     0.173
leakage, SRAM macros, estimate           2.320     2.320
leakage, total                           2.557     2.493
=======================================  ========  ========
