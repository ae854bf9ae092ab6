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

``python3 model/test_model.py`` runs 28 tests. Rounding is checked against
exact fractions, the reciprocal and reciprocal square root against their
error bounds (at most 2.22 x 2^-16 and 6.0 x 2^-16 relative), and the
balancing against the review's two-group cases and the oscillation case.
Every update pass of ``update_passes`` must leave an exactly Hermitian
matrix, and ``symmetric_saturation`` drives a Q and an I mantissa of the
update below -32767 through reports and checks -32767 on both sides of the
mirror.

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
``apb``             every register, strobes, clamps, PSLVERR cases, then
                    writes of k during passes and of N_pm and N_s during
                    sets
``reset_core``      core resets in every phase of traffic and of an APB
                    transfer, with an access in the first cycle after
``reset_apb``       bridge resets in every phase of an APB transfer
``reset_both``      both resets at their minimum length, from a random start
``workload``        three 16-group sets at N_pm = N_s = 8, prints
                    ``FIGURE weightset_cycles``, clock gates idle after
                    the last set
``idle``            20,000 cycles without traffic, clock gates idle
``balance``         two-group balancing cases, nearly orthogonal groups,
                    zero own gain, the start vector case, a group balanced
                    on a weak eigenvector that the start vector reaches
``arithmetic``      exponent extremes, k = 0 and 15, rounding ties
``saturate``        update mantissas driven below -32767 in Q and in I,
                    full-scale reports at k = 0 to 3
==================  =========================================================

The sign-off command takes at most twelve runs, so the CONFIG writes during
passes and sets follow the register checks in the apb run, with their own
random seed.

``make bench`` runs them in the simulator (16.2 s of simulation on the
shared machine for commit 531af70, plus the build). The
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

``tests/cases/sat16_asymmetric.patch`` turns ``rtl/cov_update.v`` back into
the file of release 1.1, whose update clamps to [-32768, 32767]. The
generator checks that this clamp changes every one of the saturate run's six
weight sets, and the run fails on the patched RTL with eight mismatching
beats, the first in the first set::

  tb/expect_fail.sh tests/cases/sat16_asymmetric.patch "expected tdata" saturate

  ERROR 996.746 ns, cycle 1346, op 27: weight beat 0: expected tdata 0000000000000000ba08396a396a45f7 tdest 0 tlast 0, seen tdata 0000000000000000ba073968396845f7 tdest 0 tlast 0

On that RTL the apb, reset_apb, workload and balance runs fail as well, and
the other seven pass. ``make bench-fault`` runs both expected failures.

Weight set at 8 lanes
~~~~~~~~~~~~~~~~~~~~~

The bench instantiates the design without parameters, and its workload
bound of 36,000 cycles is the 4-lane one, so a second build covers the
binding 8-lane budget. ``make lanes8`` builds the unchanged
``tb/plumbline_tb.sv`` in the 8-lane configuration (``LANES8_CONFIG``,
``plumbline_l8`` by default, see Configurations below) with the options of
``tb/run.sh`` but without ``CLOCK_GATE_CHECKS`` (the gate checks are
written for 4 lanes), and runs the workload in
``build/plumbline_l8/lanes8``. It passes when the run elaborated 8 lanes,
ends in BENCH PASS and ``FIGURE weightset_cycles`` is at most
``LANES8_BOUND`` (19,700). The workload has no restarts, so the worst case
with every group restarting comes from the budget table and the power step
test below. ``make lanes8-fault`` runs the same check with a bound one
cycle below the figure that it measures and passes only when the check
fails on it. ``make weightset-cycles`` prints the workload figure of the
configuration with its lane count.

The figures of release 1.2 (RTL of commit 193ac23) and of the RTL with the
shared arithmetic unit (frozen at commit 0074478):

==================  =====  ======  ======  ==============
Longest weight set  Lanes  1.2     2.0     Bound
==================  =====  ======  ======  ==============
workload            4      29,420  29,880  36,000 (bench)
workload            8      17,132  17,592  19,700
==================  =====  ======  ======  ==============

Both checks take about 10 s each, build included, and CI runs both.

Configurations
--------------

The RTL is built in two configurations, each named by its file in
``signoff/``: ``plumbline`` (``design.json``, 4 lanes) and ``plumbline_l8``
(``design_l8.json``, which defines ``PLUMBLINE_LANES=8``). The top keeps
the name ``plumbline`` in both. Every target takes the configuration as
``CONFIG`` (``make CONFIG=plumbline_l8 bench``, ``plumbline`` by default)
and builds in ``build/CONFIG/``, so the two never share a folder.
``scripts/config/config.py`` reads the configuration's design file and
gives its defines, its lane count (the value of ``PLUMBLINE_LANES``, or 4)
and its flow settings, and fails on an unknown configuration or a value it
cannot read.

Every build prints the lane count that it elaborated and fails when it is
not the configuration's (``scripts/config/lanes.py``):

=================================  ==========================================
Build                              Lane count
=================================  ==========================================
netlist or DEF: synthesis,         distinct indices of the ``g_lane[N]``
equivalence, scan shift, power,    names (``NETLIST: N lanes``)
the flow before the floorplan,
views and every target that
reads one
RTL simulation: bench, lanes8,     ``LANES`` of the top, printed by
four-state, the RTL runs of        ``sim/config/lanes_report.sv``, which is
power, unit tests                  bound into ``plumbline`` (``RTL: N
                                   lanes``), or into ``pm_seq`` in its own
                                   unit test
``tb/run.sh``                      the clock gate checks of the idle and
                                   workload runs, which fail when the
                                   design's ``LANES`` is not 4
=================================  ==========================================

``tb/run.sh`` builds without defines, so ``make bench`` uses it only for a
configuration without defines. For any other, ``scripts/bench/run.sh``
builds the same bench file as the sign-off command does, with the
configuration's defines and without ``CLOCK_GATE_CHECKS``, and runs the
twelve runs with the seeds and pass rule of ``tb/run.sh``. For such a
configuration ``make bench-fault`` plants the same three faults and expects
the idle gate check below and that build of the bench to fail on them, and
the derivative's sign-off faults do the same (``signoff/plumbline_l8.toml``).

Idle clock gates at any lane count
----------------------------------

The locked bench checks 37 named gates at idle and only at 4 lanes, and
leaves out the shared unit's gate. ``make gate-idle`` runs a testbench of
its own (``tests/gate_idle``) that binds a probe into every instance of
``clock_gate``, so that no gate is listed by name. It expects 18 + 5 x
LANES gates (38 at 4 lanes, 58 at 8): four report buffer beat gates, the
ingest group gate, two in the core control, the MAC control gate, two
covariance bank gates, the sequencer, the shared unit, two in the scalar
unit, three in the output unit and the register file, and five in each
lane. It drives nine of the bench's cases through the ports (reports and
sets, back-pressure, malformed input, APB, workload, idle, balance,
arithmetic and saturate), compares every weight beat with the case file,
and in every idle stretch checks each enable low from its settle cycle on
(3 for the output unit's two gates and the register file, 1 for the rest),
by the idle rule of the locked bench. It also fails when a gate was never
enabled in traffic, when no idle stretch was checked, and when the design
elaborated another lane count than the configuration's. It takes about 15 s
at either lane count.

=================  ==========  ====================  ======================
Configuration      Gates       Idle cycles checked   Result
=================  ==========  ====================  ======================
plumbline          38 of 38    23,888                pass
plumbline_l8       58 of 58    23,963                pass
=================  ==========  ====================  ======================

``make gate-idle-fault`` holds the shared unit's gate open and, at 8 lanes,
lane 5's lane gate (a lane that the 4-lane checks cannot see), or at 4
lanes lane 0's, and passes only when the check fails naming that gate.
Resets in mid-traffic are outside this testbench (it refuses the runs that
hold them), and a clock gate cell placed outside the ``clock_gate`` wrapper
would not be seen.

The hand-off of the views (``make handoff``) fails unless the views passed
``make views-check`` unchanged since (their checksums), the netlist has the
configuration's lane count and every Liberty library carries the
configuration's name. ``make handoff-fault`` hands one configuration's
views over under the other's name and passes only when that fails; in the
derivative's release run (run 21) it failed on the lane count, and by hand
it failed on a copy of the views with one constraint file edited after the
check.

``make phases`` times the phases of every weight set of the workload run on
the RTL (``tests/phases/phase_probe.sv``, bound into the top) and fails
unless every set the bench counted has its phases, the phases add up to the
set, and the longest set is the bench's figure less the 3 cycles from the
handshake to the acceptance. It was seen to fail on a log with one set's
line, one phase or the bench's figure altered. Its tables are in
runs/release-2.2.rst.

``make lane-columns`` checks the bounds of the derivative's lanes on a
placed DEF, using cell centres: each lane's mean x within 10 um of its
column's centre, the means in order from west to east at least 1 um apart,
and 10% to 90% of each lane's cells within its column and the gap beside
it. It prints each bound with its figure and the spreads of the control
units, the ingest unit and the lane-sum tree. It fails on release 2.2's
layout with 16 items (runs/release-2.3.rst), when a macro, a lane or a cell
size is missing, and when a bank has another count of macros than there
are lanes, as on release 2.1's 4-lane placement (8 macros a bank for 4
lanes). It runs in CI on the derivative.

``make check-floorplan`` also checks the pins and the clock entry. With the
gaps set, every south pin must lie west of bank 1 and every port register
of an APB or reset pin, found through buffers and inverters from the pin,
in the west column; the scan and test pins have none, and a pin whose first
cell is logic is counted apart. The check fails on
``tests/cases/floorplan_port_register_moved.tcl`` (``FLOORPLAN_EDIT``),
which moves the ``apb_pslverr`` register into the band. On the routed DEF,
``scripts/floorplan/clock_entry.py`` requires the ``clk`` pin and the root
of the tree in the gap between the two middle macros of the south bank and
no segment of the net over a macro; it failed on a copy of release 2.2's
DEF with the pin moved out of its gap.

``make placed-groups`` times the transport to the lane sum, the accumulator
loop and the operand vector from the sequencer to each lane at SS on the
placed design and after the tree, and fails when a group has no path.
``make bus-lengths`` sums the routed wire of each covariance macro's nets;
its total of all nets on release 2.2's DEF equals the router's (803,742
um), and it fails on a placed DEF, a DEF cut short and a net without
wiring.

``make floorplan-digest`` compares the macro origins, orientations and pins
of the 4-lane placed DEF with those of release 2.1 to the database unit
(``tests/cases/floorplan_2.1.digest``), and ``make floorplan-digest-fault``
passes only when a covariance macro moved by one unit is reported moved.

For ``plumbline_1g5`` the same comparison covers the outline, the core, the
pins and the supply pins, and lists moved macros without failing, since the
speed grade may move its macros inside 2.1's outline. Its fault moves the
pin ``chan_tdata[0]`` by one unit and must be reported moved. ``make
lef-pins`` compares the footprint, pin names, layers and shapes of a 4-lane
configuration's hand-off LEF with release 2.1's
(``tests/cases/lef_2.1.pins``, written by ``scripts/views/lef_pins.py``),
leaving out the obstructions. ``make lef-pins-fault`` moves one pin shape of
a copy by 1 nm and passes only when the comparison names that pin; the
derivative's LEF fails the comparison in 463 pins.

``make released`` compares the synthesized netlist and the routed DEF of a
released configuration with the md5 sums of its release
(``tests/cases/released.md5``), and ``make released-fault`` passes only
when one configuration's netlist fails against the other's sum. The
configuration reader fails when a sign-off mode's ``CLK_PERIOD_PS`` differs
from the ``clk`` period of the design file; it was seen to fail with the
setting missing.

``make path-classes`` times the worst setup path to every endpoint at SS and
groups the endpoints by start and end unit, with memory paths apart. It
reads a routed netlist with parasitics, a synthesized netlist with ideal
clocks, or a placed or clock-tree DEF with the placement estimates. Its
worst slack and total negative slack must equal the timer's, so that no
endpoint is lost, and it fails on a missing period setting, a SPEF cut
short, parasitics missing on more than 1% of the drivers and a netlist
without macros. On release 2.1's layout at 740.7 ps it reads +34.0 ps, as
sign-off.

``make config-fault`` presents the inputs of one configuration as those of
the other and passes only when the lane checks fail on them: the
synthesized 4-lane netlist in the scan shift run of ``plumbline_l8``, and
the bench of ``plumbline_l8`` built without its define. CI runs it, and
runs the bench, the unit tests of the top level and the four-state
simulation of ``plumbline_l8`` beside those of ``plumbline``, and the bench
at 666.6 ps, the idle gate check and the four-state simulation of
``plumbline_1g5``. ``make bench`` of a configuration at another period than
the bench script's 740.7 ps builds the same bench file in the sign-off
build and passes it the configuration's period, with the clock gate checks
at 4 lanes.

Unit tests
----------

``tests/unit/`` holds unit testbenches that compare each unit with the
model: the Booth multiplier, counter trees, accumulator, update adders and
whole MAC array at 4 and 8 lanes (``mac_array``), the sequencer with a
behavioural array and with the real one (``pm_seq``), the shared
arithmetic unit with the reciprocal and reciprocal square root vectors and
random products, balancing and output unit (``scalar``), and ingest framing,
command check, APB bridge and an end-to-end test (``top``). They are not part of CI.

Three tests run the whole top level from its ports. Each builds with the
simulator named by ``VERILATE`` (the make targets pass the project's), with
the defines and at the lane count of ``--config``, and takes ``RTL_DIR``
for a copy of the RTL. ``tests/unit/expect_fail.sh PATCH
MESSAGE COMMAND`` runs one on a patched copy and passes only when it fails
with MESSAGE.

``make unit-pm-step`` (``tests/unit/pm_step``) runs the real MAC array and
sequencer at the configuration's lane count on three sets (16 groups at N_pm = 8, 8 groups at
N_pm = 3, and 16 more at N_pm = 8) in which every group restarts once. Each
group is reported with h = a (e_p - e_q) + b (e_r - e_s) on pairs of
elements where the start vector has equal words, so the first step is
exactly zero and the group restarts from the unit vector of its lowest
nonzero diagonal entry. The test compares every operand load of the power
method, read from the lanes' operand registers, with the model, and also
every eigenvector word written to the output buffer, every gain written to
the coupling memory and every weight beat. A power step is timed from the
clock edge at which bank 0 takes the first covariance read of its pass to
the edge at which the lanes load the next operand, either the restart's
unit vector or the rescaled vector. The test fails on a step above 48
cycles at 8 lanes, and on a weight set above the specification's bound
(20,000 cycles at 8 lanes, 36,000 at 4), counted from the command's
handshake to its last beat with the sink always ready. The first set is the
budget's worst case: 16 groups at N_pm = N_s = 8, each restarting once.

===========================================  ========  ========  ========  ========
Worst-case set                               1.2, 4    1.2, 8    2.0, 4    2.0, 8
===========================================  ========  ========  ========  ========
each of the 280 power steps                  74        42        74        42
power method, to the rise of ``gain_phase``  11,064    6,456     11,064    6,456
phase 1, to ``pm_done``                      27,932    15,132    27,917    15,117
whole set, to the last beat                  30,634    17,834    31,096    18,296
===========================================  ========  ========  ========  ========

The columns give the release and the lane count. The 1.2 columns are from
the RTL of commit 193ac23 and the 2.0 columns from the RTL frozen at
commit 0074478, all counted in cycles from the command's handshake. The test fails on ``tests/cases/pm_restart_highest.patch``,
which restarts from the highest nonzero diagonal entry (every restart load,
eigenvector, gain and weight set differs), with ``--step-limit 41`` and with
``--set-limit 10000`` at 8 lanes (``make unit-pm-step-fault`` runs all
three).

``make unit-arith`` (``tests/unit/arith``) checks the client select of the
shared arithmetic unit (``u_arith_unit.client``: 0 none, 1 sequencer, 2
scalar unit, 3 output unit) in every cycle after the first reset. A core
reset or an accepted command selects no client from the next cycle. The
rise of ``u_pm_seq.gain_phase`` selects the sequencer, ``pm_done`` the
scalar unit, ``bal_done`` the output unit, and the fall of
``u_out_unit.scaling`` selects none, each no later than the next cycle, and
each kind of change always with the same latency. The run has back-to-back
sets, a set with a group never reported, two commands presented while the
set before them scales (each must be accepted in the first cycle that
``sched_ready`` is high, within 4 cycles of the end of scaling), and core
resets at their minimum length twice in each phase (power method, gains,
balancing, scaling), at its start and part way in (a quarter to half of
the phase's length, reckoned from the lane count and N_pm of that set). After each reset a new
configuration is written and new reports are sent, and the next set must
match the model beat for beat. Where ``arith_unit`` has a product valid
and a Newton valid output for each client (``seq_``, ``scalar_`` and
``out_product_valid`` and ``_newton_valid``), each must be high only while
its own client is selected, and every client must see a result. A command is accepted only after scaling
ends, so the client is already none when a command clears it, and that
rule is seen only together with the clear at the end of scaling. The
shared unit's own clock gate, ``u_arith_unit.u_gate``, which the locked
bench's idle checks do not name, must be closed in every cycle of an idle
stretch after each drained set (60 cycles, 280 at the end, each after 20
cycles of settling) and must have opened while the unit worked; on the RTL
of release 2.0 it is closed in 820 of 820 idle cycles checked and open in
53,848 of 104,633 cycles at 4 lanes, and in 33,454 of 65,029 cycles at 8
lanes, where the phase lengths of the test scale with the lane count. The
test
fails when the RTL has no ``u_arith_unit``, after running the rest. ``make unit-arith-fault`` runs it on four patched copies, and CI runs it. With
``tests/cases/scalar_run_no_reset.patch``, in which a reset during the
balancing iterations leaves the scalar unit running, the set after that
reset never comes. With ``tests/cases/arith_client_held.patch`` the output
unit stays selected after scaling (``client 3, expected 0``), and with
``tests/cases/arith_valid_ungated.patch`` the scalar unit sees the
sequencer's products. With ``tests/cases/arith_gate_always_on.patch`` the
shared unit's clock gate is always enabled (``clock gate u_arith_unit.u_gate
open at idle``).

``make unit-flush`` (``tests/unit/scalar/tb_arith_flush.sv``) raises each
flush cause of the shared arithmetic unit 0 to 17 cycles after a reciprocal
or reciprocal square root request of one client, with products of that
client before and after it. The causes are a reset of one cycle and of 16
cycles, a command, the rise of ``gain_phase``, ``pm_done``, ``bal_done`` and
the end of scaling. The next client is selected at once, by the cause
itself or in the first cycle after it, and asks for a Newton operation and
two products in its first cycles. Every result valid of every client is
compared in every cycle with the operations that the flushes leave, so a
result of a dropped operation fails, as does a missing or wrong result of
the next client. The bench also reads the valid bits of the pipeline and
fails when one is set in the cycle after a flush. ``make unit-flush-fault``
runs it on ``tests/cases/arith_newton_unflushed.patch``, which keeps the
Newton request taken in the cycle of a flush (sign-off survivor 94). The
result checks alone (``FLUSH_FLAGS=+ports_only``) see it only where the
flush selects a client, on ``gain_phase``, ``pm_done`` and ``bal_done``,
and the valid bit check sees it on every cause.

``make unit-pm-seq`` runs the sequencer's unit test, which also checks
that ``gain_we``, ``vec_we`` and ``vec_req`` are low from the second reset
edge until the first command. ``make unit-pm-seq-fault`` runs it on
``tests/cases/pm_gain_write_in_reset.patch``, in which reset sets the
coupling memory write enable (sign-off survivor 106). The clock gate of the
idle sequencer then holds that enable high until the first command, and
the count of writes to each gain fails as well.

The update adder's test checks the symmetric clamp over 357,966 operand
sets, 17,302 of them exact values that round to -32768, and fails on the
adder of release 1.1.

From this release on, every covariance is exactly Hermitian, and the
sequencer's rule that a zero step after a live one makes the group void
(:doc:`plan`, Start vector and restart) can't be reached from the ports. A
live step leaves a vector y with a word of magnitude at least 2^14, so
\|y\| >= 2^14. A zero result has every word in {0, -1}, so
\|R y\|^2 <= 32, and every eigencomponent of y with \|y_i\| >= 2^12
(there is at least one) must have an eigenvalue of at most 2^-9.5. Such a
component came from R times the previous operand, whose norm is at most
2^17.5, and is therefore at most 2^8 plus the rescale's truncation of under
6, which is a contradiction. Where the rescale shifts left, y is exact and
R y is a nonzero even vector. The ``pm_seq`` unit test covers the rule with
the behavioural array and matrices that are not Hermitian: a zero second
step, a zero third step and a zero step after a restart, each with a nonzero
diagonal so that a wrong restart gives a live vector. It finds 22 such
groups over 34 commands at either lane count (8 over 10 commands with the
real array), and fails when none occurs. With the first-step flag never cleared
in a copy of ``rtl/pm_seq.v``, 22 commands failed (``set_void 317d,
expected 3d7d``).

Mutants
-------

On the RTL of release 2.0 (the sign-off run on commit 2687d35) the mutant
check catches 26 of 30 mutants over all modules (bar 26) and 14 of 20 in
control logic (bar 14). The numbers are those of that run's draw:

=====  ========================================================  ===============================================
No.    Mutant                                                    What catches it
=====  ========================================================  ===============================================
6      bit 51 of the scalar unit's saturated noise constant      nothing: the constant is taken only when the
       inverted                                                  shifted noise overflows 54 bits; whether a
                                                                 run reaches that was not analysed
10     the output rounding's sign flag inverted                  nothing: the flag is used only when the
                                                                 product saturates, and coverage lists those
                                                                 lines (out_round.v 31 to 34) as never run
14     the APB bridge's held write flag toggles while idle       as below, no port check at this clock ratio
26     the reset term of covariance bank 1's clock gate          the idle check of ``tb/run.sh`` (fault
       enable stuck at 1                                         ``bank_gate_stuck``)
92     the stage term of the lanes' enable stuck at 1            the idle check (``lane_gates_stuck``)
94     the shared unit's flush does not clear a Newton           ``make unit-flush-fault``; from the ports a
       operation in flight                                       stale result reaches no client, since none is
                                                                 selected soon enough after a flush
97     the stage term of the MAC array's activity stuck at 1     the idle check (``activity_stuck``)
101    lane 0's lane gate enable stuck at 1                      the idle check (``lane0_gate_stuck``)
103    the activity term of the MAC array's control gate         the idle check (``control_gate_stuck``)
       enable stuck at 1
106    the coupling memory write enable high in reset            ``make unit-pm-seq-fault``; every set rewrites
                                                                 each gain before the scalar unit reads it
=====  ========================================================  ===============================================

The bench is locked for release 2.0, so these survivors got tests in the
units' own benches where they can be reached, and the sign-off check still
lists them. The figures below are those of release 1.2.

The sign-off mutant check passes its bars on commit 531af70, catching 27
of 30 mutants over all modules (bar 26) and 14 of 20 in control logic, which
is exactly the bar of 14. On commit f4aa3d4 it caught 27 and 15. These
survivors remain, and none of them changes an output at the ports:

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
109    the sequencer's first-step flag is never cleared, so a    a zero step after a live one needs a matrix
       zero step after a live one restarts instead of making     that is not Hermitian, which the update no
       the group void                                            longer writes; the ``pm_seq`` unit test
                                                                 catches it
=====  ========================================================  ===============================================

The five clock gate survivors change only which registers are clocked at
idle, so no port shows them, and the sign-off command builds its bench
without the idle checks, which read the enables inside the design. Each of
the five changes is kept as a patch in tests/cases (``gate_bank_stuck``,
``gate_lanes_stuck``, ``gate_activity_stuck``, ``gate_lane0_stuck`` and
``gate_enable_stuck``) and listed as a fault in the sign-off configuration.
The sign-off faults check plants each in a copy of the project and passes
only when the idle run of ``tb/run.sh`` then fails with the gate's name. It
passed 5 of 5 on commit f4aa3d4, and 6 of 6, with the reverse patch of the
update clamp, on commit 531af70. The first errors of the gate faults were:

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

Before this release, the arithmetic run's output rounding ties with bit 31
of the mask set and the balance run's group with a zero second power step
caught the former survivors 20 and 109. Mutant 20 is still caught (now
first by the workload run). The zero second step came from a covariance
whose asymmetric saturation left the single entry R[2][1]. That case is
gone with the symmetric clamp, so 109 survives again, and no port test can
catch it.

Coverage
--------

On the RTL of release 2.0 the check gives 99.2% of lines and 98.4% of
branches (1542 of 1554 lines and 846 of 860 branches, commit 2687d35).
The sign-off coverage check over all twelve runs gives 99.2% of lines and
98.2% of branches (limit 90% each, 1557 of 1570 lines and 820 of 835
branches) on commit 531af70, against 1556 and 819 on commit f4aa3d4. CI
runs it.

Own simulations
---------------

``make four-state`` simulates the RTL in four states from an unknown start.
Both resets are held for their minimum length together (40 ns), and from the
16th ``clk`` edge and the 4th ``apb_clk`` edge on, every control output
(``chan_tready``, ``sched_ready``, ``wgt_tvalid``, ``wgt_tlast``,
``wgt_tdest``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) is checked in
every cycle, through 2,000 idle cycles, an APB read, a report and a command.
With the reset of ``out_dest`` removed from a copy of the output unit it
fails (``--replace``). ``rst_n`` is unknown at power-up and asserts at 0.1
ns, before the first ``clk`` edge. After the burst a second command streams
into a sink that holds ``wgt_tready`` low, and ``rst_n`` alone asserts 0.1
ns after a falling ``clk`` edge while a beat waits, for 40 ns. At each
assertion ``wgt_tvalid`` must be 0 10 ps later and at every ``clk`` edge
while ``rst_n`` is low, and the abandoned set must not end. The run also
asserts that the synchronized port reset is active at the two ``clk`` edges
after each release of ``rst_n``, which is why the release of the weight
valid's asynchronous clear needs no timing check. ``make four-state-fault``
sees each check fail: with the clear removed
(``tests/cases/valid_clear_synchronous.patch``), ``wgt_tvalid`` is x at 0.11
ns and 1 at 3,525.101 ns, and with the port reset taken straight from
``rst_n`` (``tests/cases/port_reset_unsynchronized.patch``) the port reset
is 0 at the first release.

``make scan-shift`` traces the 16 chains of the routed netlist from each
``scan_out`` gate back to its ``scan_in`` through buffers and inverters,
then shifts a marker, the chain number and an alternating pattern through
all chains in shift mode at 10 ns with zero delays, and checks every
``scan_out`` bit, including the inversion of each chain. It fails when two
``scan_in`` bits are swapped (``--swap 3 5``). It does not check capture.

The 4-lane layout of release 3.1 (run 32) gives:

============  ========  ======  ===============
Chains        Clock     Flops   End to end
============  ========  ======  ===============
0 to 14       clk       1,060   inverting in 2
              or 1,061          chains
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

* The noise term of the balancing saturates for sets whose strongest group
  has an exponent of 3 or less and a noise far above its gains.
* The reciprocal can lie above 1/x by up to 3.03e-5 when x has more than 16
  significant bits; the powers still never sum to more than P (model test
  ``balance_random_sets``).
* A total power of 1.0 cannot be expressed in Q0.16; 65535 is the largest.
* The control units are about three times their planned size.
* The control mutants are caught at exactly their bar (14 of 20), and the
  void rule for a zero step after a live one is tested only by the
  sequencer's unit test.
