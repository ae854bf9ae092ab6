Release 2.0
===========

Release 2.0 shares one arithmetic unit between the sequencer, the scalar
unit and the output unit (doc/plan.rst, "Shared arithmetic unit"), forms
the output products one a cycle and lays the block out again from the RTL
on every layer, on an outline derived from the smaller netlist. The
function is that of release 1.2, bit for bit, and the bench and its cases
are those of release 1.2, unchanged. The RTL is frozen at commit 0074478.
The layout is run 15 (commit 2687d35, ``make final``).

Area
----

The area table by part of doc/plan.rst ("Area of the control units in
release 1.2") showed that the reciprocal units, the multipliers of the
gains, of the power balancing and of the coefficients, and the second
output product could go without breaking the budgets. The quadratic form,
the rescale, the gain x power product and the register arrays stay, for
the reasons given there.

==============================================  ===========  ===========
Cells at 4 lanes, first synthesis               1.2          2.0
==============================================  ===========  ===========
sequencer (with its reciprocal, gain units)     16,469       13,017
scalar unit (with its reciprocal unit)          16,660       9,475
output unit (with its reciprocal square root)   11,933       5,799
shared arithmetic unit                          none         4,791
control units together                          45,062       33,082
block                                           82,756       70,928
block at 8 lanes                                not made     94,344
==============================================  ===========  ===========

The 1.2 column is a synthesis of the 1.2 RTL (commit 193ac23) with the
same script and the 2.0 column the first synthesis of the frozen RTL. The
control units come to 33,082 cells against the target of 35,000.

Cycles
------

The worst-case set has 16 groups at N_pm = N_s = 8, every group restarting
once, counted from the command's handshake to the last weight beat. It is
measured by ``make unit-pm-step`` on the real RTL at both lane counts. The
workload figure is the bench's ``FIGURE weightset_cycles``, at 8 lanes from
``make lanes8`` (the unchanged bench without its clock gate checks, on a
copy of the RTL with LANES = 8).

===========================================  ========  ========  ========  ========
Figure, cycles                               1.2, 4    2.0, 4    1.2, 8    2.0, 8
===========================================  ========  ========  ========  ========
worst case, phase 1 (power method, gains)    27,932    27,917    15,132    15,117
worst case, phases 2 and 3                   2,702     3,179     2,702     3,179
worst case, whole set                        30,634    31,096    17,834    18,296
budget table (doc/plan.rst)                  30,624    31,101    18,544    19,021
workload                                     29,420    29,880    17,132    17,592
power step                                   74        74        42        42
===========================================  ========  ========  ========  ========

The shared unit takes the own gains' reciprocals every third cycle, the f
and c products in turn, and a longer reciprocal once per iteration, which
adds about 205 cycles to the power balancing. One output product a cycle
adds 272 cycles to the scaling. The worst case stays within 20,000 cycles
at 8 lanes with 1,704 to spare by measurement and 979 by the table, and
within 36,000 at 4 lanes. The 8-lane workload check bounds 17,592 by 19,700,
and fails, as it must, on a bound one cycle below the figure
(``make lanes8-fault``).

Outline and floorplan
---------------------

``make outline`` derives the outline from the first synthesis of the
frozen RTL: standard cells and macros over the core at 62%, the core at
3:2 and snapped to the row grid. The die is 238.741 x 159.161 um (37,998
um2), against 246.964 x 164.643 um (40,661 um2) in release 1.2. The core
is 235.494 x 156.870 um. The macros take 12,289 um2 of it, so the die
shrinks only by the cells' saved area over 0.62. The floorplan check of the
routed layout reads::

  PASS utilization: 62.05% of the core at the start (70928 instances, 22924 um2), target 62 +- 1
  PASS bank 0 gaps: gaps between pairs 7.25, 7.25, 7.25 um, at least 4.0 and equal
  PASS lane band density: 63.0% in the lane band (187.5 x 72.8 um) against 58.9% over all rows

Spare cells
-----------

The spare plan of release 1.1 carries over with 84 groups: 52 on the grid,
24 at the update adders and 8 at the east end, 1,260 cells with their ties
(1.59% of the cells). The 84 spare flops stay on the ungated ``clk`` tree,
and the floorplan check now traces each one's clock pin to the ``clk``
port through buffers only::

  PASS spare flop clocks: 84 on the ungated clk tree, 0 elsewhere
  PASS spare share: 1260 spare cells with ties of 79477 cells, 1.59%, 0 in use

Their idle cost was measured on release 1.1 as 0.44 mW for 92 flops, so
the 84 flops cost about 0.40 mW, about 0.9 points of the idle ratio (an
estimate scaled from 1.1, not measured on 2.0).

Before and after
----------------

The 1.2 column is the release run of 1.2 (commit e9c07d3). The 2.0 column
is the whole sign-off run with ``--record`` on run 15 (``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 2687d35, 49 minutes:
``SIGNOFF PASS``, 29 checks passing, lock and faults among them).

=====================================  ==================  ==================
Figure                                 1.2                 2.0
=====================================  ==================  ==================
synthesized cells                      82,738              70,910
placed cells, tree, repair and spares  92,540              80,361
spare cells                            1,380 in 92 groups  1,260 in 84 groups
die area                               40,661 um2          37,998 um2
core area                              39,546 um2          36,942 um2
utilization, cells, taps and macros    67.68%              67.75%
setup, func, SS                        +13.9 ps            +25.7 ps
hold, func and shift, FF               +9.2 ps             +9.5 ps
hold, SS                               +16.2 ps            +26.6 ps
setup, shift, SS                       +120.7 ps           +170.1 ps
port registers off the mean, SS        9.9 ps              12.5 ps
IR drop, VDD and VSS                   2.11% and 1.90%     2.48% and 2.96%
sign-off power at TT                   86.2 mW             86.5 mW
standard cells, idle and load, TT      1.305 and 42.238    1.192 and 42.650
                                       mW                  mW
clock tree alone, idle and load        0.863 and 7.377 mW  0.759 and 7.035 mW
SRAM macros, idle and load, estimate   2.320 and 9.177 mW  2.320 and 9.075 mW
leakage of the standard cells          0.176 mW            0.180 mW
idle ratio                             3.09%               2.79%
SLVT share of cells                    8.49%               10.25%
wire length                            682,469 um          652,810 um
hold buffers, only on scan paths       344 of 1,051        354 of 1,196
scan flops in 16 chains                17,449              15,973
=====================================  ==================  ==================

The worst setup path runs inside the output unit's single product
(``u_out_unit/word[1]`` to ``m_2[18]``). The drop on VSS rose to 2.96%,
close to its limit of 3%: the smaller die has 11 VSS straps on M9 in place
of 12, and the worst point lies at the coupling memory in the north-east
corner, which the sign-off adds 2 mW to.

What failed or went unchecked
-----------------------------

* A first whole run with ``--record``, on a fresh clone of 922d5ee (the
  same layout inputs) in a folder away from the project's lock, ended
  ``SIGNOFF PASS`` with the lock check not applicable, since it found no
  lock to compare, and the same 18 figures. It does not count; the run on
  2687d35, beside the lock, does.
* The sign-off mutant check catches 14 of 20 control mutants, exactly its
  bar, and 26 of 30 in all. Survivors 94 (the shared unit's flush of a
  Newton operation in flight) and 106 (the coupling memory's write enable
  during reset) cannot be caught from the ports of the bench; the flush
  test and the sequencer's unit test catch them (``make unit-flush-fault``,
  ``make unit-pm-seq-fault``). The clock gate survivors fail the bench's own
  idle checks, as in release 1.2.
* The shared unit's clock gate is not among the gates that the locked
  bench checks at idle. The client select test now checks it instead
  (``make unit-arith``: closed in 820 of 820 idle cycles checked, and
  seen to fail on ``tests/cases/arith_gate_always_on.patch``), and it is
  part of the idle power above.
* The sign-off rtl check proves 15,854 of the 15,983 registers against the
  RTL and covers the other 129 compare points (the output product
  register) by 64 random runs of 20,000 cycles.
* The SRAM macros have typical-only views and no layout, so their paths,
  power and drop are estimates.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of cb73a49 (the
release commit, which adds the record and the documents to 2687d35) with
an empty HOME rebuilt the layout from the RTL and ended in 47 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  faults       7 of 7 items passed, 62 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check holds its figures within 2% of runs/signoff.csv, which
the run on 2687d35 wrote. ``.ci/run`` on a fresh clone of cb73a49 with an
empty HOME passed in 21 minutes, with a CI run of release 1.2 beside it:
``.ci/run`` on a fresh clone of e9c07d3 with an empty HOME rebuilt 1.2's
base from the RTL, passed its digest check, made the metal-only change and
passed the layout checks with ``frozen`` 13 of 13, in 25 minutes. Releases
1.0 and 1.1 were not rebuilt in this release; they build from their own
commits.

Summary as released
-------------------

Every hand-off view changes in 2.0, the LEF with its new size and pin
positions, while the pin names, edges and order stay (doc/integration.rst).
Release 1.2's base and metal-only stage are not part of main any more, so
1.2, like 1.0 and 1.1, builds only from its own commit.
