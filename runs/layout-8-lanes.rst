First layout of the 8-lane derivative
=====================================

The derivative ``plumbline_l8`` is the 2.0 RTL with ``PLUMBLINE_LANES`` =
8 and nothing else changed. Its first synthesis counts 94,344 cells, the
same figure as the 8-lane synthesis of 2.0 in doc/plan.rst ("Size"), and
``make outline`` gives a die of 256.370 x 170.914 um at 62% starting
utilization and 3:2. The floorplan scripts of the 4-lane block serve
unchanged: they find the banks, the pairs and the gaps by query and spread
the pairs over the wider core, with gaps of 11.65 um between pairs in place
of 7.25. The trials ran the flow from that netlist in folders of their own,
with six threads.

Run 17: the 4-lane settings
---------------------------

With flow/config.mk and the outline alone, placement ended at +16.9 ps
(SS, ideal clocks, placement parasitics). After the tree, repair stopped
far short: the layout tool's repair judged the target out of reach and left
-140.9 ps and a TNS of -12.3 ns.

::

    u_pm_seq/state[1]$_SDFFE_PP0P_/D   required 718.05  actual 858.96  -140.92  (path delay)
    u_out_unit/m_1[26]$_DFF_P_/D       required 1010.89 actual 1121.80 -110.91  (clk)

The worst group is the bound on the reset ports. Its paths run from
``rst_n`` through the bypass select of ``u_core_reset`` to every core
register, a path that exists only in test mode. Its input delay sits at
the mean clock arrival (332 ps at 8 lanes against 293 at 4), so the one
clk period of ``set_max_delay`` leaves about 408 ps for a reset tree that
repair had built into some twenty buffer and inverter stages. The repair
set these ends apart as out of reach and then took fewer steps, so the
control units' paths were left short too. Sign-off does not time these
paths in ``func`` (``test_mode`` is held at 0) and times them at the 10 ns
shift period in ``shift``.

Run 18: lanes held in their columns
-----------------------------------

Regions of the placer were tried to hold lane l in the column between
macro l of each bank, with other logic allowed in the columns. The layout
tool's global placer treats such a region as a fence: the density check
of the flow then read more than 1.0 (FLW-0024) before any cell was placed,
since the rest of the logic would have had only the west and east ends.
The attempt was dropped. Without it the placer keeps the lanes in their
order from west to east, with lanes 0 and 1 drawn into the west column
and lanes 6 and 7 drawn westwards by the control units at the east end.

Run 19: the derivative's reset bypass bound
-------------------------------------------

constraints/flow_l8.sdc, which the derivative's layout reads after
constraints/flow.sdc, gives the paths from ``rst_n`` through the bypass
select the bound of shift (5 ns). The bound on ``rst_n`` to the
synchronizers stays one clk period. The 4-lane block's constraints are
unchanged.

===============================  ==============  ==============
Figure                           Run 17          Run 19
===============================  ==============  ==============
placed setup, SS, ideal clocks   +16.9 ps        +22.5 ps
after the tree and repair        -140.9 ps       +7.1 ps
hold after the tree, FF          +10.0 ps        +10.1 ps
global-route overflow, M2 to M7  not routed      1 (M4)
routed, router DRC               not routed      0
===============================  ==============  ==============

The transport from the lanes to the lane-sum registers and the accumulator
loop were read first, on run 19's placement and after its tree:

===============================================  ============  ============
Paths                                            placed        after tree
===============================================  ============  ============
lane registers to lane-sum and accumulator       +70.9 ps      +57.8 ps
accumulator loop                                 +58.9 ps      +29.2 ps
every path from a lane register                  +28.7 ps      +8.3 ps
===============================================  ============  ============

Both have margin, so the derivative needs no register stage on the
transport, and the cycle budget at 8 lanes stays as simulated.

Sign-off checks on run 19
-------------------------

``signoff run signoff/plumbline_l8.toml`` with ``-D layout=`` the trial
folder, by groups:

============================================  ==============================
Check                                          Result
============================================  ==============================
slack, electrical, routing, clocks            pass: setup +27.2 ps (SS),
                                              hold +9.5 ps (FF), wire
                                              803,740 um
ir                                            pass: VDD 0.81% (5.64 mV,
                                              lane 2's update adder), VSS
                                              0.76% (5.30 mV), within the
                                              share of 2.1%
design, bench, mutants, coverage              pass: weight set 17,592 cycles;
                                              mutants 26 of 30 and 15 of 20;
                                              lines 99.2%, branches 98.4%
============================================  ==============================

The views of run 19 (``make views``) pass their check, and their LEF has
the 4-lane LEF's 461 signal pins with the same names, edges and order
(``scripts/views/pin_order.py``). The floorplan, chain and spare checks
pass on it: 62.01% starting utilization, the lane band 64.0% full against
61.0%, 15 chains of 1,364 to 1,365 flops on ``clk`` and one on
``apb_clk``, 116 spare groups with 116 flip-flops on the ungated tree.
Placed, the derivative counts 106,761 cells and 7,993 taps, 67.96% of the
core with taps and macros. The control survivors are 92, 94, 97, 103 and
105, as listed in the mutant report.

Run 20: the whole sign-off run
------------------------------

``make CONFIG=plumbline_l8 signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of 3b87500 built the layout again from the RTL (its DEF has the checksum of
run 19's), ran the project's own checks and the whole sign-off run at four
jobs, in about 85 minutes::

    SIGNOFF PASS plumbline_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Goals 3 of 3 (weight set 17,592 of 20,000, drop 0.81% of 2.1%, die 43,817
of 43,818 um2), faults 9 of 9, crossings, gate simulation of the
synthesized and routed netlists, equivalence, DRC and LVS pass. The
project's checks in the same run:

=========================================  ==============================
Check                                      Result
=========================================  ==============================
views and their check                      pass
power at TT, standard cells, idle and      1.464 and 61.540 mW, 2.38%
load                                       (clock tree 0.945 and 9.902)
spare flip-flops at idle                   116, 0.2285 mW (0.1909 own,
                                           56.89 fF of clock pins)
SLVT share                                 9.02% of cells
hold buffers serving only scan paths       478 of 1,367
scan shift through every chain             pass, 16 chains
four-state after reset, idle gate check    pass, 58 of 58 gates
=========================================  ==============================

At run 20, the release runs of both configurations, the derivative's
section of the integration notes, its library name and the comparison with
release 2.1 were still to come; they followed in release 2.2 (runs 21 and
22, :doc:`release-2.2`). A placement that holds each lane in its column
remains open.
