Release 1.0
===========

Release 1.0 of ``plumbline`` is commit 9aa615a on main. Its layout is run
11, unchanged since commit 0f0e311. It was rebuilt from a fresh clone of
that commit with an empty HOME by one unattended command::

  make signoff SIGNOFF_FLAGS=--release

The command synthesizes the RTL, builds the layout to GDS, writes and checks
the hand-off views, runs the bench with its failing-gate case, the
four-state and scan shift simulations, the floorplan and chain check, power,
Vt share, utilization and the scan hold count side by side, then the whole
sign-off run with the release bars, and reports the worst paths. The run
took 58 minutes with ``make -j 4`` for the own checks and ``-j 8`` for the
sign-off run. It ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 439 s
  PASS  ir           2 of 2 items passed, 1239 s
  PASS  drc          3 of 3 items passed, 1523 s
  PASS  mutants      2 of 2 items passed, 1687 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       5 of 5 items passed, 70 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS plumbline: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before it, the own checks printed ``FOUR STATE PASS``, ``SCAN SHIFT PASS: 16
chains, 1223 shift cycles``, ``VIEWS PASS``, ``POWER PASS``, ``PASS SLVT
share 11.16% of cells``, ``floorplan check: passed``, ``scan chain check:
passed`` and ``hold buffers 1209, 343 of them only on scan paths``, the
bench passed 12 of 12 runs, and the failing-gate case failed as expected.
After it, ``make worst-paths`` gave the same worst paths as runs/closure.rst.

An earlier run of the same command on another fresh clone of the same
commit took 50 minutes and ended with the same figures, to the last digit,
with the lock check not applicable in that folder.

Later commits change documents, and move the three procedures that both
scan stitching scripts use into flow/scan_procs.tcl. The layout they build
is the same to the byte: the routed DEF and netlist of a clean ``make
final`` after that move have the same checksums as run 11's.

The record check compared the run's figures with runs/signoff.csv, written
by the whole sign-off run on run 11 in the working repository, and all 20
lay within their bounds.

Figures
-------

=============================================  ==========================
Figure                                         Release run
=============================================  ==========================
setup, func, SS                                +18.2 ps
hold, func and shift, FF                       +8.9 ps
hold, func, SS                                 +23.1 ps
setup, shift, SS                               +130.7 ps
port registers off the mean clock arrival, SS  10.6 ps (limit 37 ps)
IR drop, VDD / VSS                             2.12% / 1.98% (limit 3%)
workload power at TT (sign-off)                86.0 mW, 45.7 mW in SRAMs
idle standard-cell power                       0.746 mW against 41.987 mW,
                                               1.78% (limit 15%)
SLVT share                                     11.16% of cells (limit 32%)
utilization, cells, taps and macros            67.30%
placed cells                                   91,258
hold buffers, only on scan paths               343 of 1,209 (aim 1,000)
weight set of 16 groups                        29,420 cycles (limit 36,000)
die area                                       40,661 um2 (limit 40,661)
crossings                                      628, every one listed
mutants caught                                 27 of 30, 15 of 20
faults caught                                  5 of 5
coverage, lines and branches                   99.1%, 98.1%
bench                                          12 of 12 runs on the RTL,
                                               16 of 16 sign-off items
scan shift                                     16 chains, 1,223 cycles
hand-off SDC against the constraints           at most 0.001 ps apart
models against flat timing                     at most 1.22 ps optimistic
=============================================  ==========================

The idle power here comes from ``make power`` with the layout's own
extraction, since the sign-off parasitics do not exist yet when the own
checks run. With sign-off's TT parasitics the same layout gives 0.748 mW
against 41.462 mW, 1.80% (runs/closure.rst).

Hand-off views
--------------

``make views`` builds the hand-off from this commit into ``build/views``:
``plumbline.gds``, ``plumbline.lef``, ``plumbline.v``,
``plumbline_SS.spef`` and ``plumbline_FF.spef``, and for each mode (``func``
and ``shift``) and corner (SS and FF) a Liberty model and a constraint file.
doc/integration.rst describes them and how the top uses them.

Not run
-------

``make signoff`` does not run the model tests, ``make equiv-final`` or
``make early``, which CI runs on every landing. The sign-off run's own
equivalence and RTL checks passed. Scan capture and test patterns are not
simulated. The SRAM macros rest on typical-only views and empty cells, so
their timing, power and drop are estimates.
