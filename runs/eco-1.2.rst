ECO of release 1.2
==================

Release 1.2 makes the rank-1 update saturate symmetrically, to [-32767,
32767] (doc/plan.rst, "Rank-1 update"). In gates, bit 0 of each update
adder's result register takes D0 | (D == 0x8000) and the other bits are
unchanged. The change is made in metal and vias on the layout of release
1.1 (commit eff978e, run 12). ``make eco`` builds it from a clean clone:

#. ``make synth-base`` copies the RTL, reverses the 1.2 change with
   ``tests/cases/sat16_asymmetric.patch`` and synthesizes it. The netlist
   equals release 1.1's to the byte.
#. ``make final`` lays it out as release 1.1 did.
#. ``make base-check`` compares the routed DEF's placement (every
   component with master, origin and orientation, fill and taps included)
   with ``flow/eco/base_1.1.sha256``, the digest of release 1.1's routed
   DEF written by ``flow/eco/digest.py``::

     BASE PASS: placement 35c2cb43cc3f...cebcd7e with 195099 components, as released

#. ``flow/eco/eco.tcl`` reads that routed DEF in the layout tool, applies
   ``flow/eco/sat16_symmetric.eco`` and routes the touched nets,
   ``flow/eco/splice_def.py`` puts their routing into the patched DEF, and
   ``flow/eco/finish.tcl`` runs fill (which must add nothing) and hands the
   layout to the flow's final stage, which writes the DEF, netlist, SPEF
   and GDS in the variant's own results folder.
#. ``flow/eco/compare_wiring.py`` compares the wiring with the base.

The digest check fails, as it must, on a base built from the unreversed
RTL (``make base-check BASE_PATCH=``, commit 33c804d, run 13 in
runs/README.rst). That netlist was laid out through detailed routing and
fill, and its routed DEF differs from the released placement::

  BASE FAIL: .../base/6_final.def has placement 8ccc75c6084e...c2f98ff with 197758 components,
  the released base 35c2cb43cc3f...cebcd7e with 195099

The first try of this run stopped at the clock tree stage, where the scan
chains are stitched again: the repair after placement had remapped
``scan_out_gate_14`` into a new AND2 with its inputs swapped, and put a
pair of inverters behind ``scan_in[12]``. The restitching looked the gate
up by name and took the inverters for old chain buffers. It now finds each
scan output's AND gate by connectivity and takes an inverter pair at a
scan input as the port's buffer (commits 49d1bd0 and 33c804d). On
release 1.1's netlist the routed DEF is unchanged by this: the base check
passes with the same digest.

The patch
---------

For each of the eight adders the patch takes six free spares, nearest to
the adder's first result register, and lifts dont-touch on them and on
the result[0] register alone. The routed DEF carries no dont-touch, so the
stage sets the flow's holds again first (spares and every flop), and the
database would refuse an edit to any other cell.

======  =====  ==========================================================
Cell    Count  Function
======  =====  ==========================================================
NOR4    24     D1..D4, D5..D8, D9..D12 all zero
NOR2    8      D13 and D14 zero
AND4    8      the four zero terms
AO21    8      D0 | (D15 & zero), into result[0]'s D pin
======  =====  ==========================================================

All 48 came from 16 of the 24 lane groups, 0.3 to 9.2 um from the first
result register (``build/flow/eco/eco_patch.txt``). No cell was added,
moved, resized or removed, and no repair ran.

Every net outside the patch is held as fixed special wiring in a scratch
copy while the router routes the touched nets, because the router
otherwise moves neighbouring nets and clock trunks as well. Their routing
is then spliced into the patched DEF::

  nets in the patch: 192 (48 new)
  nets rerouted: 192, beyond the patch: 0, clock nets: 0
  components added: 0, moved, resized or removed: 0
  wire of the patch's nets, in DEF units: 331239 before, 804923 after, +473684

The 192 nets are the 128 D nets of the adders' result bits, 48 new nets,
the tie nets of the 16 groups used, and none else. The router reported no
violation. The stage takes about a minute.

Timing before and after
-----------------------

Clock arrivals in the flow's final report (its own extraction) are the
same before and after to 0.1 ps, as the clock wiring is unchanged:

=========================  ===========  ===========  ===========  ===========
Mean arrival, spread       SS, 1.1      SS, 1.2      FF, 1.1      FF, 1.2
=========================  ===========  ===========  ===========  ===========
registers                  294.3, 26.4  294.3, 26.4  170.5, 20.1  170.5, 20.1
port registers             295.8, 18.7  295.8, 18.7  170.4, 14.1  170.4, 14.1
memories                   290.3, 24.2  290.3, 24.2  168.5, 14.4  168.5, 14.4
=========================  ===========  ===========  ===========  ===========

With sign-off's parasitics (``signoff run --only slack`` and ``make
update-slack``; the ECO's layout is the trial ECO of runs/release-1.1.rst
to the byte):

===========================================  ==============  =============
Figure                                       1.1 (run 12)    1.2
===========================================  ==============  =============
setup, block, SS                             +14.8 ps        +13.9 ps
hold, block, FF                              +9.2 ps         +9.2 ps
setup at result bit 0, worst adder, SS       +110.1 ps       +13.9 ps
setup at result D pins, worst adder, SS      +98.1 ps        +13.9 ps
hold at result D pins, worst adder, FF       +37.6 ps        +42.3 ps
===========================================  ==============  =============

Hold at FF is unchanged, and the new bit-0 paths are the block's worst
setup paths.

Sign-off
--------

``signoff run --record`` on this layout in the working repository ended
``SIGNOFF PASS plumbline: 30 passed`` in 24 minutes, with ``frozen`` passing
(ports, clock tree, placement, base layers, pins, pin order, outline and
the layers V6 to M9 unchanged, nets_rerouted 192), and ``equiv`` and
``rtl`` proving the ECO netlist equal to the resynthesized 1.2 RTL. Setup
+13.9 ps at SS, hold +9.2 ps at FF. ``make equiv-final`` passed too.

Release run
-----------

The first ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
d3e3a81 with an empty HOME ended ``SIGNOFF FAIL``: gatesim, size, equiv
and record found no ``build/synth/plumbline.v``, the netlist of the 1.2
RTL that ``files.synth`` names, since ``make signoff`` built only the
base's netlist. The working copy that was signed off above still held it
from an earlier ``make synth``. Every other check passed. Commit e9c07d3
makes ``make signoff`` synthesize the RTL as well.

The same command on a fresh clone of e9c07d3, with an empty HOME, ended::

  SIGNOFF PASS plumbline: 31 passed; not applicable: antenna, rebuilt, levels

in 51 minutes. The base check passed with the committed digest, the
ECO's routed DEF was byte-equal to the one signed off above, and the own
checks passed: views, bench and its failing cases, four-state, scan shift
(16 chains, 1,223 shift cycles), floorplan, chains and spares (48 of 1,380
in use), idle power 3.09%, SLVT 8.49% of cells, utilization 67.68%, scan
hold buffers 344 of 1,051.

===========================================  ==============  =============
Figure                                       1.1 release     1.2 release
===========================================  ==============  =============
setup, func, SS                              +14.8 ps        +13.9 ps
hold, func and shift, FF                     +9.2 ps         +9.2 ps
port registers off the mean arrival, SS      9.9 ps          9.9 ps
IR drop, VDD and VSS                         2.08%, 1.88%    2.11%, 1.90%
power of the workload, sign-off              86.2 mW         86.2 mW
wire length                                  681,995 um      682,469 um
idle standard-cell power                     3.09%           3.09%
===========================================  ==============  =============

Failed or unchecked
-------------------

* The base from the unreversed RTL (run 14) was checked only by its
  digest; no sign-off run judged that layout, which is not a release.
* The first release run failed, as above, because ``make signoff`` did not
  build the netlist that sign-off compares the ECO netlist with.

Summary as released
-------------------

Release 1.2 is commit e9c07d3 on main, and its layout is run 13. With the
symmetric clamp, a covariance driven to full scale stays Hermitian. The 48
spare cells are connected in metal and vias up to M6.
doc/integration.rst lists the views that change (GDS, netlist, SPEF and
Liberty) and those that do not (the LEF and its pins, as checked).
