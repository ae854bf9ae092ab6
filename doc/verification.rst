Verification
============

The design is verified against the reference model (``model/plumbline.py``),
which implements the arithmetic of :doc:`plan` with integers and the
transaction-level behaviour of :doc:`interface`. The top-level testbench was
written from the specification and the model alone, not from the RTL, and
reaches the design only through its ports, apart from the clock gate checks
that ``CLOCK_GATE_CHECKS`` turns on.

Reference model
---------------

``python3 model/test_model.py`` runs 27 tests. Rounding is checked against
exact fractions, the reciprocal and reciprocal square root against their
error bounds (at most 2.22 x 2^-16 and 6.0 x 2^-16 relative), and the
balancing against the review's two-group cases and the oscillation case.

Testbench
---------

``tb/plumbline_tb.sv`` instantiates the design once and selects one of
twelve runs by ``+test``. Stimulus and expected results come from
``tests/cases/*.mem``, which ``tests/cases/gen_cases.py`` generates from the
model (``--check`` compares the committed files with a fresh generation).
Every weight beat (data, destination, last) and every APB response is
compared in order. Assertions check that no control output is unknown after
reset, that ``chan_tready``, ``sched_ready`` and ``wgt_tvalid`` are low while
the core is in reset, that a stalled weight beat holds, and that no command
is accepted before the buffer half it needs has drained.

In the idle and workload runs the testbench also checks the clock gate
enables of :doc:`plan` (Clock gates at idle). In every idle stretch, each of
the 37 enables must be low from its idle cycle on, and a failure names the
gate and the idle cycle. These checks read the enables inside the design,
which the sign-off command does not allow in its bench, because it runs the
bench on mutated and synthesized netlists as well. They are therefore
compiled only when ``CLOCK_GATE_CHECKS`` is defined, which ``tb/run.sh``
does and the sign-off command and ``make power`` do not.

The settle cycles of the plan were checked over the idle stretches of all
twelve runs on commit f4aa3d4: the output unit's unit gate
was last enabled in idle cycle 2, its timer gate in cycle 1 and the register
file's gate in cycle 2, each after a set's last beat, and no other gate was
enabled in any idle cycle. Each of the 172 stretches that followed a
report's last beat began 79 cycles after it, at the end of its update pass.

==================  =========================================================
Run                 Content
==================  =========================================================
``reports_sets``    reports to 22 groups, back-to-back sets, a one-group set
                    after a full one, a never-reported group, void groups
``backpressure``    random stalls on every stream, the sink held for about
                    6,000 cycles across two following commands
``malformed``       short, long and destination-changing packets, rejected
                    commands, exactly 16 groups, zero power
``config_midpass``  writes of k during passes, N_pm and N_s during sets
``apb``             every register, strobes, clamps, PSLVERR cases
``reset_core``      core resets in every phase of traffic and of an APB
                    transfer, with an access in the first cycle after
``reset_apb``       bridge resets in every phase of an APB transfer
``reset_both``      both resets at their minimum length, from a random start
``workload``        three 16-group sets at N_pm = N_s = 8, prints
                    ``FIGURE weightset_cycles``, clock gates idle after
                    the last set
``idle``            20,000 cycles without traffic, clock gates idle
``balance``         two-group balancing cases, nearly orthogonal groups,
                    zero own gain, the start vector case
``arithmetic``      exponent extremes, k = 0 and 15, rounding ties
==================  =========================================================

``make bench`` runs them in the simulator (19.5 s of simulation on the
shared machine for commit f4aa3d4, plus the build). The
sign-off command runs them in its own harness. ``BENCH_DIR`` and
``RTL_DIR`` give ``tb/run.sh`` another build folder and another copy of the
RTL.

``tb/expect_fail.sh`` applies a patch to a copy of the RTL and passes only
when the bench then fails with a given message. With
``tests/cases/gate_enable_stuck.patch``, which ties the enable of
``u_mac_array.u_control_gate`` to 1, the idle run fails in its first idle
stretch::

  tb/expect_fail.sh tests/cases/gate_enable_stuck.patch \
      "clock gate u_mac_array.u_control_gate" idle

  ERROR 172.236 ns, cycle 233, op 4: clock gate u_mac_array.u_control_gate enabled (1) in idle cycle 1, must be low from idle cycle 1 on

Unit tests
----------

``tests/unit/`` holds unit testbenches that compare each unit with the
model: the Booth multiplier, counter trees, accumulator, update adders and
whole MAC array at 4 and 8 lanes (``mac_array``), the sequencer with a
behavioural array and with the real one (``pm_seq``), the reciprocal units,
balancing and output unit (``scalar``), and ingest framing, command check,
APB bridge and an end-to-end test (``top``). They are not part of CI.

Mutants
-------

The sign-off mutant check passes its bars on commit f4aa3d4, catching 27
of 30 mutants over all modules (bar 26) and 15 of 20 in control logic (bar
14). These survivors remain, and none of them changes an
output at the ports:

=====  ========================================================  ===============================================
No.    Mutant                                                    Why no port check can see it
=====  ========================================================  ===============================================
10     a low bit of the reciprocal square root's Newton          those bits never carry into the bits that are
       product stuck at 0                                        used
14     the APB bridge's held write flag toggles while idle       it is sampled less than 3 ns after a transfer
                                                                 starts, before the next ``apb_clk`` edge; only
                                                                 a core clock below a quarter of ``apb_clk``
                                                                 could see it
29     the reset term of covariance bank 1's clock gate          power only; the idle check of ``tb/run.sh``
       enable stuck at 1, so the gate is always on               catches it (see below)
91     the stage term of the lanes' enable stuck at 1, so        power only; caught by the idle check
       every lane gate is always on
95     the stage term of the MAC array's activity stuck at 1,    power only; caught by the idle check
       so its control gate is always on
98     lane 0's lane gate enable stuck at 1                      power only; caught by the idle check
101    the activity term of the MAC array's control gate         power only; caught by the idle check
       enable stuck at 1
104    the coupling memory write flag comes out of reset high    every set rewrites every gain that it reads
                                                                 before the scalar unit reads it
=====  ========================================================  ===============================================

The five clock gate survivors change only which registers are clocked at
idle, so no port shows them, and the sign-off command builds its bench
without the idle checks, which read the enables inside the design. Each of
the five changes is kept as a patch in tests/cases (``gate_bank_stuck``,
``gate_lanes_stuck``, ``gate_activity_stuck``, ``gate_lane0_stuck`` and
``gate_enable_stuck``) and listed as a fault in the sign-off configuration.
The sign-off faults check plants each in a copy of the project and passes
only when the idle run of ``tb/run.sh`` then fails with the gate's name. It
passed 5 of 5 on commit f4aa3d4. The first
errors were:

=====  ===================================================================
No.    First error of the idle run
=====  ===================================================================
29     clock gate u_mac_array.u_store.u_bank1_gate enabled (1) in idle
       cycle 1
91     clock gate u_mac_array.g_lane[0].u_lane.u_lane_gate enabled (1) in
       idle cycle 1, and the same for lanes 1 to 3
95     clock gate u_mac_array.u_control_gate enabled (1) in idle cycle 1
98     clock gate u_mac_array.g_lane[0].u_lane.u_lane_gate enabled (1) in
       idle cycle 1
101    clock gate u_mac_array.u_control_gate enabled (1) in idle cycle 1
=====  ===================================================================

The arithmetic run holds the output rounding to ties with bit 31 of the
mask set, and the balance run a group whose second power step is exactly
zero, which caught the former survivors 20 and 109.

Coverage
--------

The sign-off coverage check over all twelve runs gives 99.1% of lines and
98.1% of branches (limit 90% each), run on commit 2677fbe and again, with
the same figures (1556 of 1570 lines, 819 of 835 branches), on commit
f4aa3d4. CI runs it.

Own simulations
---------------

``make four-state`` simulates the RTL in four states from an unknown start.
Both resets are held for their minimum length together (40 ns), and from the
16th ``clk`` edge and the 4th ``apb_clk`` edge on, every control output
(``chan_tready``, ``sched_ready``, ``wgt_tvalid``, ``wgt_tlast``,
``wgt_tdest``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) is checked in
every cycle, through 2,000 idle cycles, an APB read, a report and a
command. With the reset of ``out_dest`` removed from a copy of the output
unit it fails (``--replace``).

``make scan-shift`` traces the 16 chains of the routed netlist from each
``scan_out`` gate back to its ``scan_in`` through buffers and inverters,
then shifts a marker, the chain number and an alternating pattern through
all chains in shift mode at 10 ns with zero delays, and checks every
``scan_out`` bit, including the inversion of each chain. It fails when two
``scan_in`` bits are swapped (``--swap 3 5``). It does not check capture.

============  ========  ======  ===============
Chains        Clock     Flops   Net polarity
============  ========  ======  ===============
0 to 14       clk       1,158   inverting in 9
              or 1,159          chains
15            apb_clk   70      non-inverting
============  ========  ======  ===============

Netlists and power
------------------

The sign-off command runs every bench run on the synthesized and the routed
netlists from three random start states and from all ones, and the workload
run on the routed netlist for power. ``make power`` runs the idle and
workload runs on the routed netlist in the simulator, with the clock at the
signed-off period, and reports the power figures of :doc:`integration` at
TT from the activity of each run's window. The activity comes from zero-delay simulation, so glitch
power is left out.

Known weaknesses
----------------

* sat16 is asymmetric, so a covariance driven to full scale is Hermitian only
  to one LSB (:doc:`plan`, rank-1 update).
* The noise term of the balancing saturates for sets whose strongest group
  has an exponent of 3 or less and a noise far above its gains.
* The reciprocal can lie above 1/x by up to 2.8e-5 when x has more than 16
  significant bits; the powers still never sum to more than P (model test
  ``balance_random_sets``).
* A total power of 1.0 cannot be expressed in Q0.16; 65535 is the largest.
* The control units are about three times their planned size.
