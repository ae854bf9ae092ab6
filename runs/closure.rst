Closure
=======

Run 11 took the layout of run 10 to the limits of the 4-lane block and to
the release. The RTL did not change. Run 11 is ``make final`` on commit
0f0e311, which stitches the scan chains again once the clock tree is built,
and every later commit leaves the layout as it is.

Scan chains along the clock tree
--------------------------------

In run 10 the chains were stitched by location after global placement,
before the clock tree existed. Neighbours in a chain then often sat on
different leaves of the tree, whose arrivals at the fast corner differ by
more than the short wire between them, and hold repair padded the scan data
inputs. Tracing every scan data input of run 10 back to the flop that drives
it showed the cause:

=====================================  ======  ==============  ============
Link between chain neighbours          Links   Links buffered  Hold buffers
=====================================  ======  ==============  ============
same leaf net                          8,646   176             251
different leaf nets                    8,787   3,975           5,087
=====================================  ======  ==============  ============

flow/scan_restitch.tcl now runs after the tree and before repair. It keeps
the strips and the climb and descent of each chain, but moves a chain into
each leaf net once and through the leaf from the latest clock arrival to the
earliest. A synchronizer's first stage stays in front of its second stage.
The chains visit 695 leaf runs in all, against 978 leaf runs with 7,825
returns to a leaf in run 10 (``make check-floorplan``).

``make scan-hold`` counts the hold buffers of the routed DEF that reach only
scan data inputs and scan output gates, through other buffers. Run 10 and
run 11 against each other, power at TT with the testbench's activity and
sign-off's TT parasitics:

===============================================  ==========  ==========
Figure                                           Run 10      Run 11
===============================================  ==========  ==========
hold buffers inserted by repair (flow log)       7,101       2,591
hold buffers in the routed netlist               5,748       1,209
of them only on scan paths                       4,922       343
standard cells (without taps)                    95,709      91,258
standard-cell area                               14,456 um2  14,099 um2
SLVT share of cells                              10.43%      11.16%
standard-cell leakage, idle                      0.198 mW    0.204 mW
idle standard-cell power, clock tree included    0.744 mW    0.748 mW
workload standard-cell power                     41.946 mW   41.462 mW
idle ratio                                       1.77%       1.80%
flow setup slack at SS                           +5.4 ps     +11.9 ps
flow hold slack at FF                            +9.1 ps     +9.4 ps
===============================================  ==========  ==========

The hold buffers serving only scan paths fell below the aim of 1,000. The
343 that remain sit where a chain moves from one leaf to the next and the
next leaf is clocked later, because the order between leaves follows the
place only. The leakage rose slightly although 4,451 cells went, because
repair now used 201 more SLVT cells on the functional paths that it had
room to speed up. The power figures come from ``make power`` with
``--spef`` set to sign-off's TT parasitics of each run.

The scan shift simulation passes on run 11 (16 chains, 1,223 shift cycles,
0 mismatches), the routed netlist is equivalent to the RTL (``make
equiv``), and sign-off's slack and electrical checks pass with setup
+18.2 ps at SS and hold +8.9 ps at FF, against +12.8 and +8.7 ps on run 10.
The floorplan and scan check now reads the chains from the routed DEF. It
passes on run 11, fails on run 10 (7,825 returns to a leaf), and fails on
tests/cases/scan_chain_leaf_revisit.tcl, which moves one flop of chain 0 to
the clock leaf of a later flop.

Worst setup paths
-----------------

``make worst-paths`` lists the 20 worst setup paths at SS and hold paths at
FF of a routed layout with sign-off's parasitics, by start and end unit. Its
worst slacks equal sign-off's within 0.01 ps on run 10. On run 11, mode
``func``:

=================================  =============  =====================
Class (start unit to end unit)     Paths of 20    Worst setup slack ps
=================================  =============  =====================
u_out_unit to u_out_unit           12             18.20
u_scalar_unit to u_scalar_unit     5              21.55
u_pm_seq to u_pm_seq               3              23.20
=================================  =============  =====================

The worst paths are the output unit's coefficient products and reciprocal
square root, and the reciprocal units of the scalar unit and the sequencer.
None of the 20 runs through an SRAM macro. The worst path that starts or
ends at a memory, from a lane register into the write data of a covariance
macro (lane 2 into ``g_macro[4].u_bank1``), has +46.9 ps, so the typical-only SRAM views, whose paths are
derated by 10%, do not bind. If a memory path came to bind, the next fix
would be a register stage at the memory's data pins in the lane, placed in
the channel beside the bank, rather than a wider margin on the estimate.

Whole sign-off run
------------------

The whole sign-off run on run 11 (``signoff run signoff/plumbline.toml -j 8
--record``, 24 minutes, on commit d09ef99, whose layout is that of 0f0e311)
ended::

  PASS  slack        36 of 36 items passed, 274 s
  PASS  ir           2 of 2 items passed, 934 s
  PASS  drc          3 of 3 items passed, 1242 s
  PASS  mutants      2 of 2 items passed, 1382 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       5 of 5 items passed, 76 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbline: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

signoff/pending is gone, since the limits now bound the weight set at
36,000 cycles for 4 lanes (29,420 measured) and add the frozen outline's die
area (40,661 um2, met exactly). No round of repair or ECO was needed.
The run with the release bars followed in ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of 9aa615a and also passed
(:doc:`release-1.0`).

=====================================  ============  ============
Figure                                 Run 10        Run 11
=====================================  ============  ============
setup, func, SS                        +12.8 ps      +18.2 ps
hold, func and shift, FF               +8.7 ps       +8.9 ps
shift setup, SS                        +97.3 ps      +130.7 ps
port registers off the mean, SS        9.1 ps        10.6 ps
IR drop VDD / VSS                      2.12 / 1.98%  2.12 / 1.98%
power of the workload, TT              86.5 mW       86.0 mW
cell area                              14,456 um2    14,099 um2
wire length                            670,100 um    676,706 um
verdict                                OPEN          PASS
=====================================  ============  ============

The five clock gate mutants still survive the sign-off mutant check (27 of
30 and 15 of 20 caught), because its bench may not read inside the design.
The faults check plants each of them from tests/cases and sees the bench's
own idle check fail, 5 of 5.

CI time
-------

CI now runs its checks under ``make -j 6`` with the thread counts pinned:
the function checks beside synthesis and the layout, the early run beside
the clock tree and routing, and the layout's sign-off groups beside
equivalence, the scan checks and the Vt share. The flow's own stages stay
sequential. ``.ci/run`` on a fresh clone of commit 244b1e5 with an empty
HOME passed in 23 min 9 s, against 32 minutes before, while builds of the
hand-off views ran beside it in another working copy. Its layout gave the same setup slack,
+18.203 ps, as run 11.
A second fresh clone, of 33f112d, passed in 24 min 8 s on an otherwise
idle machine.
