Release 2.2: the 8-lane derivative
==================================

Release 2.2 adds ``plumbline_l8``, the RTL of release 2.0 with eight MAC
lanes in place of four, as a second configuration beside the 4-lane block,
which stays release 2.1. The derivative has its own design file
(design_l8.json, ``PLUMBLINE_LANES`` = 8), sign-off configuration
(signoff/plumbline_l8.toml, which includes the locked limits), outline,
floorplan, grid, layout, views and library. The one RTL change is the
define hook in rtl/plumbline.v; the 4-lane netlist after it is
byte-identical to release 2.1's and proved equal to the 2.0 RTL. The
derivative's first layout and its trials are in runs/layout-8-lanes.rst,
and its plan in doc/plan.rst ("8-lane derivative").

This record compares the derivative with release 2.1. The 2.1 column is
release 2.1's layout, run 16, whose DEF main still builds (same checksum on
fresh clones of b830840 and 1ff5ff5); the 2.2 column is run 21, the
derivative's release run, whose DEF is run 20's. Run 22 is the 4-lane
block's release run on the same commit.

Cells by unit
-------------

First synthesis at SS with registers kept (``make synth``,
``build/NAME/synth/cells.txt``); each unit's own cells summed over its
copies.

====================================  ============  ============  =======
Unit                                  2.1, 4 lanes  2.2, 8 lanes  change
====================================  ============  ============  =======
MAC lanes                             20,650        33,068        +60%
update adders (cov_update)            9,575         18,966        +98%
lane-sum tree and accumulators        2,337         3,623         +55%
sequencer                             13,017        13,476        +4%
scalar unit                           9,475         9,553         +1%
output unit                           5,799         5,590         -4%
shared arithmetic unit                4,791         4,779         0%
ingest, register file, bridge,        5,284         5,289         0%
control, array glue, top, clock
gates, resets
total                                 70,928        94,344        +33%
====================================  ============  ============  =======

A lane counts about 5,160 cells at 4 lanes and about 4,130 at 8. The
update adders double with the lanes (two a lane), the lane-sum tree and
accumulators grow by half, and the control units change by at most 459
cells (the sequencer). Without the 18 macros the derivative
counts 94,326 cells (14,195 um2).

Placed cells and spares
-----------------------

==========================================  ==================  ==================
Figure                                      2.1 (run 16)        2.2 (run 21)
==========================================  ==================  ==================
placed cells, without taps and fill         80,121              106,761
per synthesized cell                        1.130               1.132
spare groups and cells                      84 groups, 1,260    116 groups, 1,740
                                            cells               cells
spare flip-flops at idle, TT                0.166 mW            0.2285 mW
hold buffers, of them only on scan paths    1,197, 357          1,367, 478
scan flops, chains                          15,973 in 16        20,534 in 16
longest chain                               1,061               1,365
==========================================  ==================  ==================

Cycles by phase
---------------

``make phases`` times each weight set of the bench's ``workload`` run on
the RTL, from the core's acceptance of the command, which comes 3 cycles
after the bench's handshake, to the set's last beat. The three sets of the
run are alike in both configurations.

==============================  ============  ============
Phase, workload set             2.1, 4 lanes  2.2, 8 lanes
==============================  ============  ============
power method                    9,845         5,749
coupling gains                  16,853        8,661
power balancing                 2,466         2,466
output scaling                  551           551
rest of the stream              162           162
from the acceptance             29,877        17,589
bench figure, from handshake    29,880        17,592
limit                           36,000        20,000
==============================  ============  ============

The worst case, 16 groups at N_pm = N_s = 8 with every group restarting
once, is measured from the handshake by ``make unit-pm-step`` on the RTL
(commit 9d78187, the RTL of 6de2ddc, for each configuration):

==============================  ============  ============
Worst case                      4 lanes       8 lanes
==============================  ============  ============
power method                    11,064        6,456
phase 1 (power method, gains)   27,917        15,117
phases 2 and 3                  3,179         3,179
whole set                       31,096        18,296
limit                           36,000        20,000
power step                      74            42
==============================  ============  ============

The derivative's worst case is 1,704 cycles under 20,000, and its power
step 6 under the limit of 48. Only the first two phases depend on the lanes; the
budget table of doc/plan.rst ("Weight set budget") is unchanged, since the
derivative needed no added stage.

Area, timing, power and drop
----------------------------

============================================  ==================  ==================
Figure                                        2.1 (run 16)        2.2 (run 21)
============================================  ==================  ==================
die                                           238.741 x 159.161   256.370 x 170.914
                                              um, 37,998 um2      um, 43,817 um2
core                                          235.494 x 156.870   253.098 x 168.750
                                              um, 36,942 um2      um, 42,710 um2
starting utilization                          62.05%              62.01%
routed utilization, cells, taps and macros    67.83%              67.96%
setup, func, SS, OCV and 22 ps                +34.0 ps            +27.2 ps
setup, shift, SS                              +114.6 ps           +174.0 ps
hold, FF                                      +7.5 ps             +9.5 ps
port registers off the mean, func, SS         10.3 ps             17.7 ps
the same in shift, SS (limit 500 ps)          12.1 ps             22.3 ps
global-route overflow, M2 to M7               0                   1 edge by 1 track
                                                                  over the adjusted
                                                                  capacity, on M4
router violations, DRC                        0, pass             0, pass
wire length                                   649,382 um          803,743 um
SLVT share of cells                           14.17%              9.02%
standard cells, idle and load, TT             1.362 and 43.234    1.464 and 61.540
                                              mW                  mW
clock tree alone, idle and load               0.873 and 7.276 mW  0.945 and 9.902 mW
SRAM macros, idle and load, estimate          2.320 and 9.075 mW  2.320 and 13.821
                                                                  mW
idle ratio, standard cells                    3.15%               2.38%
leakage, standard cells, idle                 0.237 mW            0.215 mW
leakage, SRAM macros, estimate                2.320 mW            2.320 mW
sign-off power, workload, TT                  87.1 mW             109.6 mW
IR drop, VDD and VSS, share 2.1%              0.72% and 0.86%     0.81% and 0.76%
============================================  ==================  ==================

The derivative's die is 15.3% larger for 33% more synthesized cells, since
the 18 macros (12,289 um2) are the same. Its setup margin at SS is 6.8 ps
smaller and its port registers sit 7.4 ps further from the mean clock
arrival in ``func`` (limit 37 ps). The 12.1 ps that runs/release-2.1.rst
gives for 2.1 is the largest over both modes, which is that of ``shift``. Its repair chose fewer SLVT cells (9.02% against
14.17%), and its standard-cell leakage is lower than the 4-lane block's
despite 33% more cells. Its load power at TT grows by 42% and its idle
power by 7.5%, so its idle ratio falls from 3.15% to 2.38%. Its drop stays within the share with 12 M9 strap pairs in
place of 11. The global router of the flow ended with one gcell edge on M4
at (210, 85) um one track over the capacity left after the flow's layer
adjustment, with physical tracks free there; the detailed router left no
violation, and sign-off's routing and DRC checks pass.

Sign-off
--------

Run 21, ``make CONFIG=plumbline_l8 signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of 6de2ddc with an empty HOME, beside the lock, 88 minutes::

    SIGNOFF PASS plumbline_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with lock 3 of 3, goals 3 of 3 (weight set 17,592 of 20,000, drop 0.806%
of 2.1%, die 43,817 of 43,818 um2), faults 9 of 9 and record 20 of 20. It
rebuilt the DEF of runs 19 and 20 (same checksum), and the project's own
checks in it gave the same figures as run 20: views check, hand-off of the
library ``plumbline_l8`` and its fault, power table, spares, SLVT share,
scan shift, scan-only hold buffers, four-state, gate check (58 of 58) and
floorplan check. The worst paths (``make worst-paths`` in the same run):
setup +27.23 ps at SS inside the shared arithmetic unit, hold +9.54 ps at FF
on a scan input in lane 1's update adder.

Run 22, ``make signoff SIGNOFF_FLAGS=--release`` for ``plumbline`` on a
fresh clone of the same commit with an empty HOME, after run 21::

    SIGNOFF PASS plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with lock 3 of 3, goals 3 of 3 (weight set 29,880 of 36,000, drop 0.855%
of 2.1%, die 37,998 of 37,999 um2), faults 7 of 7 and record 20 of 20, about 55
minutes from the start to the verdict. It rebuilt release 2.1's DEF (the checksum of the rebuild
from b830840, below) and gave run 16's figures: setup +34.0 ps at SS, hold
+7.5 ps at FF, drop 0.72% and 0.86%, 87.1 mW, wire 649,382 um, power table,
SLVT 14.17%, 357 of 1,197 scan-only hold buffers, 84 spare flops at
0.1655 mW, mutants 26 of 30 and 14 of 20 (control survivors 92, 94, 97,
101, 103 and 106), coverage 99.2% and 98.4%. Its hand-off made the library
``plumbline``, and ``handoff-fault`` failed on it handed over as
``plumbline_l8``.

Releases 2.0 and 2.1 stay buildable: ``make final`` on fresh clones of
cb73a49 (2.0) and b830840 (2.1) with an empty HOME rebuilt both layouts
through detailed routing and GDS. The 2.1 rebuild's DEF has the checksum of
run 22's and of CI's 4-lane layout on 1ff5ff5 (05fa2c3c...); the 2.0
rebuild's (c5660469...) has no recorded checksum to compare with, and
neither rebuild ran the checks of its release.

What failed or went unchecked
-----------------------------

* Open: the lanes do not sit in their columns (item of the floorplan plan).
  ``make CONFIG=plumbline_l8 lane-columns`` on run 21's placement puts
  their cell means 8.3 to 65.0 um west of their columns' centres, with
  lanes 5 to 7 sharing one mean near x = 153 um. The cause is measured on
  the same placement: the control units and the shared unit have 5,088 um2
  of cells against 2,403 um2 of band east of the last column, so they take
  about the width of columns 6 and 7 too. Fencing the lanes (run 18) stopped
  at the floorplan, since the layout tool's global placer treats a region
  as exclusive. Holding both the columns and the control units' place needs
  an east end about 60 um wider than the outline derived at 62% gives; no
  such outline was tried. The placement meets every target without it
  (doc/plan.rst, "8-lane derivative").
* The derivative's die-area goal (43,818 um2) is in
  signoff/plumbline_l8.toml, not in the locked limits.
* The control mutant bar passes at 15 of 20; mutants 92, 94, 97, 103 and
  105 survive (the mutant report of run 21 names them).
* The bench's own clock-gate checks are written for 4 lanes and are left
  out of the derivative's bench build; scripts/gate_idle checks every gate
  at 4 and 8 lanes in their place.
* Sign-off's rtl check of run 21 proves all but 132 of 63,113 compare
  points of the routed netlist equal to the RTL and rests those 132
  (output unit registers) on 64 random runs of 20,000 cycles. The
  project's own equivalence check proves the derivative's routed netlist
  equal to the 8-lane RTL (``make CONFIG=plumbline_l8 equiv-final`` on run
  21's routed netlist: EQUIVALENT, with ``scan_en`` held at 0).
* Sign-off's DRC deck ran on a sample of windows that the command draws:
  94 of the derivative's 468 (run 21) and 77 of the 4-lane block's 384
  (run 22). The router reported no violation on the whole layout.
* As for the 4-lane block: the SRAM views are typical only, so every figure
  that rests on the macros is an estimate; the drop at 0.63 V, dynamic drop
  and current density were not computed; capture cycles and test patterns
  are not part of the hand-off.

Summary as released
-------------------

Release 2.2 is commit 6de2ddc on main. ``make CONFIG=plumbline_l8 TARGET``
builds the derivative in ``build/plumbline_l8``, and ``make handoff`` hands
each configuration over as the library of its name, in which the cell keeps
the name ``plumbline``. The derivative's views and figures for integration
are in doc/integration.rst ("The 8-lane derivative"). Run 21's mutant check
caught 26 of 30 mutants in all and 15 of 20 control mutants, and its
coverage was 99.2% of lines and 98.4% of branches, as in run 22.
