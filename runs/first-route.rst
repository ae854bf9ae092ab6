First route
===========

Run 6 took the placement of run 5 through the clock tree, global and
detailed routing, fill and the GDS merge (``make final``, 4 threads, about
5 minutes from placement).

Clock tree
----------

A first attempt took the memories' clock pins off before the tree and hung
them on the register tree afterwards. The bank clock gates drive only
memories, so no register branch was there to take them, and after
reconnection the memory clocks arrived up to about 2.1 ns late (-1,501 ps
setup, -1,847 ps hold). The tree builder now balances the gated branches
itself. Mean latency and spread after routing, at SS:

==========  =====  =======  =======  ===========
Group       Pins   Mean ps  Spread   Off mean ps
==========  =====  =======  =======  ===========
registers   17382  293.2    27.3     14.2
ports       730    295.4    15.0     8.3
lanes       7888   296.1    17.0     14.2
memories    18     290.1    20.1     11.4
==========  =====  =======  =======  ===========

Port registers lie within 8.3 ps of the register mean at SS and 6.3 ps at
FF, inside the 30 ps window. Before repair the tree left -115 ps of setup
and -43 ps of hold; repair after the tree left one clock gate enable at
-0.63 ps, which routing recovered.

Routing
-------

With the floorplan's layer adjustment of 0.25, global routing left one or
two overflowing gcell edges around (43 to 46, 83 to 86) um, west of lane 0,
which detailed routing still routed clean. An adjustment of 0.15 in the
global routing hook gave no overflow. The tightest area still reads 109% of
what detailed routing can fill.

===================================  ===========
Figure                               Run 6
===================================  ===========
setup WNS at SS, func                +17.2 ps
hold WNS at FF, func                 +7.9 ps
global routing overflow              0
router DRC violations                0
wire length                          676,902 um
vias                                 942,093
utilization with macros              68%
===================================  ===========

Unchecked and failing
---------------------

A sign-off run of the timing and electrical groups on the layout of run 6
(``signoff --only slack,electrical``, 8 minutes) gave::

  fail slew/func/SS: 12 pins over; worst u_scalar_unit/u_unit_gate/rebuffer1803/A 0.3478 ns (at most 0.32)
  fail hold/shift/SS: -0.22 ns (at least 0), apb_rst_n to u_apb_bridge/u_bridge_reset_sync/stage[0]$_DFF_P_/D; 808 of 52909 endpoints miss
  fail hold/shift/FF: -0.14095 ns (at least 0), apb_rst_n to u_apb_bridge/u_bridge_reset_sync/stage[0]$_DFF_P_/D; 2237 of 52909 endpoints miss
  figures: period_ns=0.7407 setup_slack_ns=0.02427 hold_slack_ns=-0.22

Func mode passes setup and hold at every corner (setup +24.3 ps). The
shift-mode hold misses come mainly from the shift constraints, which time
``scan_en`` and ``apb_rst_n`` against both clocks with a minimum delay of 0,
and from the flow repairing hold in func mode only. The slew misses are on
buffers behind the scalar unit's clock gate. Both stand in signoff/pending.
An earlier routed layout of the same flow had 24 ports without a buffer;
the tree stage now adds them, and this run found none missing.

The flow's own static IR estimate read 124 mV of worst drop on VDD at SS,
against 3% (about 19 mV); sign-off's drop check has not been run. The SRAMs'
GDS is empty in the merge, and hold repair added about 5,500 buffers.
