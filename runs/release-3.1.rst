Release 3.1: wgt_tvalid low whenever rst_n is low
=================================================

The weight valid register took its reset only from the synchronized port
reset, so it cleared at the third ``clk`` edge after ``rst_n`` fell. A ready
sink could take up to three beats with ``rst_n`` low, and at power-up
``wgt_tvalid`` kept its power-up value until ``clk`` had run three edges.
AXI4-Stream (ARM IHI 0051A, "Reset") requires TVALID low during reset, and
the interface specification said the same.

Cause and fix
-------------

The bench, as updated, fails a run with "wgt_tvalid 1 at a clk edge with
rst_n low". On commit d819ed2 ``reset_core`` failed at five edges and
``reset_both`` at one:

.. code-block:: text

   reset_core      FAIL   1.48 s
       ERROR 15965.351 ns, cycle 21552, op 331: wgt_tvalid 1 at a clk edge with rst_n low
       ERROR 21681.364 ns, cycle 29268, op 406: wgt_tvalid 1 at a clk edge with rst_n low
   reset_both      FAIL   0.90 s
       ERROR 37640.418 ns, cycle 50811, op 1508: wgt_tvalid 1 at a clk edge with rst_n low

The four-state run now checks ``wgt_tvalid`` from the assertion of
``rst_n`` at power-up. On the same RTL it failed at 6 of 109 samples
(``wgt_tvalid x with rst_n low at 0.110 ns, after clk edge 0``).

The register now also has an asynchronous clear from ``rst_n | test_mode``
and keeps its synchronous port reset. The clear's release is not timed,
because the port reset holds the register low at the two ``clk`` edges that
can first see the release. The four-state run asserts that, and it now
also asserts ``rst_n`` while a beat waits for the sink. ``make
four-state-fault`` sees its checks fail, with the clear removed (x at
power-up, 1 with the beat waiting) and with the port reset taken straight
from ``rst_n``. All twelve bench runs
pass at 4 and 8 lanes with unchanged workload figures, and the routed
netlist is proved equal to the RTL (``make equiv-final``, EQUIVALENT).

The kit has no scan flop with an asynchronous clear, so the layout keeps
this register off the chains (15,972 scan flops at 4 lanes, 20,533 at 8).
The constraints' reset bound and hold exception of ``rst_n`` already cover
the clear pin, and their comments now say why. Sign-off's crossings check
failed on the first trial:

.. code-block:: text

   fail reset/rst_n: rst_n to u_out_unit.out_valid: stage 1 of 2 (u_out_unit.out_valid) must feed one
        flip-flop of its own clock and nothing else, and feeds u_out_unit.out_data[0], ... and 139 more

Each configuration lists that path as scheme ``other`` in ``func`` with its
reason, and the check then passes (12 of 12 items, the entry printed as not
verified).

Layouts
-------

The one-register change moved every placement, so each configuration was
laid out again from synthesis with the flow of release 3.0 (``make final``
at four threads on 924e972). The router left no violation in any of them,
and none needed an ECO. Sign-off's figures, from ``--only`` runs with
``--record`` on those layouts, which the release runs below rebuilt with
the same checksums:

==============================  ==================  ==================  ==================
Figure, 3.0 to 3.1              ``plumbline``       ``plumbline_l8``    ``plumbline_1g5``
==============================  ==================  ==================  ==================
Setup at SS                     +34.0 to +12.7 ps   +16.9 to +16.6 ps   +27.8 to +23.0 ps
Hold at FF                      +7.5 to +9.5 ps     +9.4 to +9.9 ps     +8.8 to +4.4 ps
Synthesized cells (sign-off)    70,910 to 71,530    94,326 to 93,772    71,065 to 71,107
Placed cells                    80,121 to 80,890    109,952 to 108,991  80,865 to 80,093
Standard-cell area, um2         12,549.6 to         16,696.9 to         12,572.5 to
                                12,535.7            16,588.8            12,521.8
Wire length, um                 649,382 to 669,201  893,065 to 875,629  652,826 to 652,554
SLVT share of cells             14.17 to 7.83%      9.29 to 9.85%       13.30 to 15.18%
Hold buffers, only on scan      357 of 1,197 to     523 of 1,495 to     350 of 1,236 to
                                402 of 990          494 of 1,484        340 of 938
Sign-off power, workload        87.1 to 86.8 mW     110.0 to 109.6 mW   96.6 to 96.9 mW
==============================  ==================  ==================  ==================

The 4-lane block lost 21.3 ps of setup margin. Its worst path is now the
output unit's scaling product (``u_out_unit/word[5]`` to ``m_0[23]``, 19
cells), which synthesis already estimated at 3 ps to spare. Release 2.1's
placement gave that path more room. The speed grade's hold margin is now
4.4 ps, in ``shift`` at FF.

The released configurations now rebuild these layouts:
``tests/cases/released.md5`` holds the synthesized netlists 260f3925 and
5bd4295e and the routed DEFs d1a6f37e and 977296f5, which CI compares.

Every layout went on to detailed routing without being judged at global
route first. The global router left one edge over capacity on M2 at 4
lanes, in both configurations, and nine at 8 lanes (three on M2, six on
M4), each one track over. Releases 2.1 and 3.0 had none at 4 lanes and 2.3
one at 8. The detailed router left no violation in any of them.

Sign-off runs
-------------

Each release run is ``make CONFIG=NAME signoff SIGNOFF_FLAGS=--release`` on
a fresh clone of e279b84 with an empty HOME, one at a time.

Run 32, ``plumbline``: ``SIGNOFF PASS plumbline: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`` after 62 minutes. It rebuilt
DEF d1a6f37e and gave the figures above, with the record 20 of 20:

.. code-block:: text

   mutants   all 26 of 30 caught, control 14 of 20 caught
   rtl       15840 of 15983 registers' next states proved equal to the RTL
   ir        drop/VDD 0.71914 %, drop/VSS 0.77057 % (at most 3)
   clocks    port_skew/func/SS/clk 0.0099971 ns (at most 0.037035)
   faults    7 of 7
   power     standard cells 1.220 mW idle, 42.902 mW load, 2.84% (limit 15%)

The survivors are 6, 10, 14 and 26 of the draw over all modules and 92,
94, 97, 101, 103 and 106 of the control draw, the control ones as in
release 2.2.

Run 33, ``plumbline_1g5``: ``SIGNOFF PASS plumbline_1g5: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`` after 63 minutes. It rebuilt
DEF 078d8b11 and gave the figures above at 666.6 ps, with the record 20 of
20:

.. code-block:: text

   mutants   all 26 of 30 caught, control 14 of 20 caught
   rtl       15853 of 15983 registers' next states proved equal to the RTL
   ir        drop/VDD 0.84 %, drop/VSS 0.91257 % (at most 3)
   clocks    port_skew/func/SS/clk 0.011182 ns (at most 0.03333)
   faults    7 of 7
   power     standard cells 1.367 mW idle, 47.960 mW load, 2.85% (limit 15%)

Its survivors are those of run 32.

Run 34, ``plumbline_l8``: ``SIGNOFF PASS plumbline_l8: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`` after 103 minutes. It
rebuilt DEF 977296f5 and gave the figures above, with the record 20 of 20:

.. code-block:: text

   mutants   all 27 of 30 caught, control 16 of 20 caught
   rtl       20414 of 20544 registers' next states proved equal to the RTL
   ir        drop/VDD 0.75971 %, drop/VSS 0.76871 % (at most 3)
   clocks    port_skew/func/SS/clk 0.013498 ns (at most 0.037035)
   faults    9 of 9
   power     standard cells 1.464 mW idle, 61.659 mW load, 2.37% (limit 15%)

Its survivors are 11, 14 and 26 of the draw over all modules and 90, 97,
100 and 107 of the control draw.

What failed or went unchecked
-----------------------------

* The layouts were not judged at global route before detailed routing, and
  each has edges over capacity there (above). No attempt was made to remove
  them, since the router left no violation and every check passes.
* The 4-lane block's setup margin fell from +34.0 to +12.7 ps and the speed
  grade's hold margin from +8.8 to +4.4 ps with the new placements. No
  second placement was tried.
* The four-state run asserts the port reset at the clear's release for two
  resets, at power-up and with a beat waiting, at one phase each. The
  bench's reset runs release ``rst_n`` several times, but the locked bench
  cannot look inside the design to check it.
* The weight valid register is on no scan chain, so scan can neither load
  nor observe it. Capture and test patterns are not part of the hand-off.
* The survivors of the draw over all modules were not on record for 3.0,
  so whether 6 (a bit of the scalar unit's noise constant) and 10 (the
  output rounding's sign) are new cannot be told. Both bars pass.
* One of the sign-off mutant checks on this RTL failed before any mutant
  was on: ``make signoff-function`` on a fresh clone of f3dc946, beside
  other checks, stopped with ``run test=reports_sets ... does not pass on
  the RTL as Yosys reads it`` (``tdest 1`` expected, 0 seen). The sign-off
  command's read of the RTL (``rtl.json``) lacked the write port of
  ``u_out_unit.groups_half``, which its first ``opt_clean`` had removed, so
  the stream's tdest stayed 0. Twenty more runs of the same read script,
  five of them with the same paths, gave the full netlist (md5 3ec79a7d)
  every time. The check passed in CI on bc93826, in runs 32 and 33, and in
  a second ``make signoff-function`` on the same clone (26 of 30, 14 of 20).
  The cause was not found, and CI can fail on it.
* The speed grade's memory paths were not measured again by class on its
  new layout. They rest on the macros' typical views, as before.
* The integration notes' power, drop, grid and pin figures are still those
  of runs 16 and 24, which they name. The pins and outline are unchanged
  (``make floorplan-digest``, ``make lef-pins``).
