First full pass
===============

Runs 7 to 10 took the routed layout of run 6 to a whole sign-off run. Each
layout run took about four minutes from the netlist to GDS (``make final``,
4 threads), and a whole sign-off run 25 minutes (``signoff run
signoff/plumbline.toml -j 8 --record``).

Shift-mode hold
---------------

On run 6 the shift mode missed hold by 220 ps at SS on 808 endpoints. The
worst path ran from ``apb_rst_n``, timed against the ``apb_clk`` tree of
about 55 ps, into a ``clk`` register at 315 ps::

  apb_rst_n (input port clocked by apb_clk)
  u_apb_bridge/u_bridge_reset_sync/stage[0]$_DFF_P_ (clocked by clk)
  -0.2223   slack (VIOLATED)

Most of the others were ``scan_en`` paths into ``clk`` registers, since the
shift constraints timed ``scan_en`` against both clocks, and short
``scan_in`` and reset paths that the flow never repaired, because it read the
operating constraints with ``scan_en`` held at 0. The same case analysis left
the scan enable tree untimed, and its inverters broke the slew limit behind
the scalar unit's clock gate.

Run 7 read constraints/flow.sdc, in which ``scan_en`` and ``test_mode`` are
free, the scan ports have the hold bounds of shift, and the reset ports are
timed for hold. The shift constraints now time ``scan_en`` against ``clk``
alone and take the hold check off the bypassed ``apb_rst_n`` into the core's
synchronizer. A first try left a path from ``test_mode`` to ``scan_out[15]``
at -592 ps, because the two clocks have no common period at 740.7 ps and
10 ns; a crossing bound on the ports timed against ``clk`` into the
``apb_clk`` side mended it. Sign-off then passed slack and electrical in
both modes, and both pending rows were removed.

Reset select
------------

The whole run on run 6 failed ``crossings`` in mode ``func``::

  fail unlisted/func: 1491 crossings with no [[crossing]] entry:
  apb_rst_n (asynchronous) to u_apb_bridge.u_bridge_reset_sync.stage[0] (clk), ...

With the entries written, run 7 still showed 830 crossings from a reset
port straight to a register.
Synthesis had built each test bypass as one OA222 cell whose third term,
the consensus of the other two, keeps the port on the reset net when
``test_mode`` is 0. The value does not depend on the port, but a structural
search cannot see that. Run 8 selects each reset with one AOI22 cell behind
rtl/reset_bypass.v, kept through synthesis and layout, and ``crossings``
passed. This was the last RTL change of the pass. Run 9 rebuilt run 8 from
the frozen outline and gave the same slack to the picosecond.

Flops in LVT
------------

The power scripts found 15,018 of the 17,492 sequential cells of run 6 in
RVT and 432 in SLVT, while the plan keeps flops in LVT. Synthesis gives LVT
flops, and the layout's repair moves them to RVT for power from the
floorplan stage on. Run 10 sets every flop back to LVT after the clock tree
and marks it untouchable before the repair there. The faster flops took
2,093 more hold buffers and 0.9 ps of setup slack at sign-off, and the
leakage of the standard cells at TT rose from 0.12 to 0.15 mW.

Results
-------

================================  ===========  ===========  ===========  ===========
Figure                            Run 6        Run 7        Run 9        Run 10
================================  ===========  ===========  ===========  ===========
flow setup WNS at SS, func        +17.2 ps     +14.0 ps     +8.2 ps      +5.4 ps
flow hold WNS at FF               +7.9 ps      +9.7 ps      +7.5 ps      +9.1 ps
sign-off setup, func SS           +24.3 ps     +21.8 ps     +13.7 ps     +12.8 ps
sign-off hold, func FF            +8.7 ps      +9.6 ps      +8.5 ps      +8.7 ps
sign-off hold, shift SS           -220 ps      pass         +25.2 ps     +16.5 ps
slew misses                       12           0            0            0
crossings                         fail         fail         pass         pass
router DRC, overflow              0, 0         0, 0         0, 0         0, 0
hold buffers                      about 5,500  not counted  5,008        7,101
flops in LVT                      not counted  not counted  2,062        17,455
================================  ===========  ===========  ===========  ===========

The whole run on run 10 (commit bf5ca58) ended::

  SIGNOFF OPEN plumbline (not signed off): 27 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

  fail bench_weightset_cycles: 29420 (at most 20000) [open: ...]
  pass drop/VDD: 2.1151 % (at most 3), 14.8 mV
  pass drop/VSS: 1.9781 % (at most 3), 13.8 mV
  pass total: 86.46 mW on the run test=workload, mode func, corner TT
  pass setup/func/SS: 0.012838 ns, u_out_unit/u_rsqrt/z_8[3] to yz_low_9[24]
  pass hold/func/FF: 0.008686 ns, ... to u_mac_array/g_lane[0].u_lane/mantissa5[18]/SI
  pass port_skew/func/SS/clk: 0.0090534 ns (at most 0.037035)
  pass all: 90 % (at least 85), 27 of 30 caught
  pass control: 75 % (at least 70), 15 of 20 caught

The whole run on run 9 (commit 49ac393) had ended the same way. ``make
signoff`` on a fresh clone of commit 1b75a76, with an empty home folder,
rebuilt the layout of run 10 from the RTL, passed the views check, the
four-state and scan shift simulations, ``make power`` and ``make vt-share``,
and ended the same way too, with ``record`` passing 20 of 20 figures against
runs/signoff.csv (49 minutes in all). The figures
of run 10 are in runs/signoff.csv. The only open item is the weight set
limit, which is the requirements' figure for 8 lanes. The flow's own IR
estimate of 124 mV on run 6 did not hold up: sign-off's drop check reads
2.1% on VDD and 2.0% on VSS.

The checks of our own on run 10 gave:

==================================  ===================================
Check                               Result
==================================  ===================================
``make power``, idle against        0.74 mW against 42.47 mW, 1.75%
workload, standard cells at TT
``make vt-share``                   SLVT 10.43% of cells, LVT 38.58%,
                                    RVT 50.99%
``make utilization``                68.20% of the core with taps and
                                    macros
``make equiv-final``                equivalent
``make scan-shift``                 16 chains pass
``make views-check``                pass, models at most 0.25 ps
                                    optimistic
==================================  ===================================

Unchecked
---------

4,922 of the 7,101 hold buffers of run 10 serve only the scan data inputs
of chain neighbours, whose clocks differ by more than the short wire between
them. Stitching the chains in the order of the clock leaves might save many
of them, and was not tried. The SRAM macros are empty in the GDS and have typical timing views
only, so their paths, their power and the drop are estimates. The setup
margin at SS is 12.8 ps.
