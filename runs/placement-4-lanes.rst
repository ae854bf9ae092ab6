Placement at 4 lanes
====================

Run 3 placed the 4-lane netlist (82,547 cells) on a core of 243.97 x
162.54 um at 62% starting utilization. Setup at SS ended at -35.6 ps with
-1.22 ns of TNS, with ideal clocks and placement parasitics. The worst
paths were the same port paths as at 8 lanes::

  wgt_tready (in)                      370.00 input delay
  u_out_unit/_09677_/Y (NAND2x2)       455.19
  ...                                  nine buffers and inverters
  u_out_unit/cycles[28]/D              725.82 arrival, -35.61 slack

The output unit now takes ``wgt_tready`` only into the weight port
registers, and its counters and buffer fetch see the transfer a cycle
later, which costs 31 cycles a set. The same commit rewrote the ingest
unit's exponent writes (see below).

Run 4 moved the worst path to the cycle count itself (-89.3 ps), which
subtracted three operands behind a half select, and showed 51 failing
endpoints::

  u_out_unit/cycles[26]/D              -89.30
  u_scalar_unit/product_high[37]/D     -47.77
  u_pm_seq/u_recip/newton_8[13]/D       -1.50

The scalar unit's path starts at ``gain[5]``, a 1x scan flop that drives 16
multiplier rows with a 127 ps slew. The count now subtracts two registers
(the start is stamped one ahead), and a setup repair with a 5 ps margin
runs after detailed placement. Run 5 ends at +21.1 ps with no failing
endpoint, and the cell area fell from 14,180 to 13,914 um2.

==========  =======  =======  =======
Run         3        4        5
==========  =======  =======  =======
WNS ps      -35.6    -89.3    +21.1
TNS ns      -1.22    -1.50    0
endpoints   n/a      51       0
==========  =======  =======  =======

Not yet run: clock tree, routing, hold, and timing with extracted
parasitics. The +21 ps will shrink by the clock tree's skew and OCV on its
latency.

Group state writes
------------------

The mutant check first failed with no mutant on: the weights of the
``reports_sets`` run differed from the reference model by about a factor of
two, on the RTL as the mutant flow reads it. Replacing one unit at a time
by its flattened reading found the ingest unit, whose write
``exponent[5 * group +: 5] <= ...`` in a gated-clock block became no write
at all there, so every group kept exponent 0. The simulator and the
synthesized netlist (proved equal to the RTL) were not affected. The write
is now one register set per group with a decoded enable, and all twelve
bench runs and the mutant check pass.
