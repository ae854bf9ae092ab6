Design review
=============

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it. The budgets that were recomputed
and found to close are the 42-cycle power step (limit 48), the weight set
(about 17,800 cycles at 8 lanes, 18,544 in the worst case with a restart in
every group, limit 20,000), the accumulator loop at about 15 gate levels, the
memory read path, the outline, the pin counts per edge, the idle ratio
estimate of 5 to 9%, the SLVT share and the cell count against the sign-off
capacity. The static IR drop could not be judged from the plan.

A second review of the plan added the cases S1 to S4. The plan for spare
cells and the metal-only change after release 1.0 was reviewed in the same
way (E1 to E5), and so was the plan for release 2.0, which shares one
arithmetic unit between the control units on a smaller outline (F1 to F5).
That review confirmed that the three control units never use their
arithmetic in the same cycle, and recomputed the weight set figures and the
fit of the macro rows in the smaller outline. The plan for the 8-lane
derivative was reviewed by reading it against the requirements, the design
of release 2.0 and the sign-off command's rules (G1 to G4); G2 and G4 led
to release 2.1, which restores the chip's share of the drop, and G1 and G3
belong to the derivative of release 2.2. Each finding below
gives the failing case, the fix now in the specification and the test or run
that covers it. Bench runs are named by their ``+test`` argument, and model
tests by their name in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A one-group command accepted right after a 16-group command writes its
       gain while the first set's scalar unit still reads the coupling memory,
       and a third command overwrites the half that the first set still
       streams or holds under ``wgt_tready`` low.
     - A command is accepted only when the previous set has been scaled and
       the half it will fill has sent its last beat.
     - bench ``reports_sets`` (one-group set after a full one, back to back),
       ``backpressure`` (``wgt_tready`` held low across the next commands)
   * - R2
     - high
     - The covariance memory is never cleared, so the first report after
       power-up or a core reset updates stale contents, and a reset in mid-pass
       leaves a non-Hermitian matrix.
     - Empty flags in flops, set by reset. The first update of an empty group
       writes hh^H/2^k alone, and an empty group is never read.
     - bench ``reset_core`` (reset in mid-pass, then reports), ``reset_both``
       (random start), ``reports_sets`` (a never-reported group scheduled)
   * - R3
     - high
     - Scaling only after the last iteration ends two groups at unequal SINRs
       (1.67 and 1.92), and with G12 = G21 = 2 the powers double every step.
     - Scale to the total in every iteration.
     - model ``balance_unequal_coupling`` and ``balance_strong_coupling``; bench ``balance``
   * - R4
     - medium
     - The eigenvector area holds exactly 16 x 8 words, so the squared norms
       have no address.
     - A 16-entry norm register file in the sequencer.
     - bench ``workload`` (16-group sets, bit-exact weights)
   * - R5
     - medium
     - A write of k between rows of an ingest pass makes R non-Hermitian, and
       N_pm or N_s written in mid-set changes a set halfway.
     - k is latched at the start of each pass, N_pm, N_s and the powers when
       a command is accepted.
     - bench ``apb`` (CONFIG writes during passes and sets)
   * - R6
     - high
     - Gate-enable flops reset to 0, so gated units get no clock edge during
       reset and keep their power-up state.
     - The synchronized reset forces every gate enable on, and the minimum
       reset length counts the gate latch and two gated edges.
     - bench ``reset_both`` from a random start, four-state simulation after
       reset
   * - R7
     - high
     - A core reset clears the read-data holding register after the
       acknowledge, or a short reset lets the core repeat a write.
     - The holding register has no reset and loads only on a new request, the
       core acts only after seeing the request low, and ``rst_n`` lasts at
       least four ``apb_clk`` periods.
     - bench ``reset_core`` and ``reset_both`` (a reset in each cycle of an
       APB read and write, no repeated write)
   * - R8
     - high
     - A zero covariance gives a zero vector and a reciprocal of zero, and a
       noise of zero gives 0/0.
     - A zero vector or a zero own gain makes the group void, a zero-noise
       command is rejected, and recip(0) is defined.
     - model ``zero_covariance_is_void`` and ``zero_own_gain_is_void``; bench ``reports_sets`` (void group in a full
       set), ``malformed`` (zero-noise command)
   * - R9
     - medium
     - With ``clk`` at the west end, the trunk to the far sinks is about
       300 um, and the derate on the port registers' latency eats into the
       370 ps output budget.
     - ``clk`` enters through a gap in bank 1 near its middle, and port
       registers are balanced to the mean arrival.
     - pin placement in the floorplan check; clock report after routing
       (run 6: port registers within 8.3 ps of the register mean at SS,
       setup +17.2 ps); the sign-off clocks check of the release runs
       (run 16: 12.1 ps at SS, limit 37 ps; the derivative's run 21:
       17.7 ps)
   * - R10
     - medium
     - The lane band would hold the lanes, the centre unit and the sequencer
       at about 70% density against 21% elsewhere.
     - The sequencer moves to the east end, the bank pairs spread over the
       width, and the floorplan check holds the band's density.
     - floorplan check (lane band density, 62.3% against 58.8% over all
       rows at run 5)
   * - S1
     - high
     - Two groups with G11 = G22 = 1, G12 = 0.5, G21 = 0.05, P = 1 and noise
       0.001 swap their powers every iteration, ending after eight at SINRs
       of about 2.3 and 17 instead of 6.2 each.
     - Each iteration averages the scaled result with the previous powers,
       which keeps the fixed point and the sum.
     - model ``balance_oscillation_damped``; bench ``balance``
   * - S2
     - high
     - An all-ones start vector is orthogonal to an alternating channel, so a
       live group is voided, and with R = 0.4 aa^H + 0.04 uu^H it returns u
       forever.
     - A Zadoff-Chu start vector, whose spectrum is flat, and one restart from
       the unit vector of the first nonzero diagonal entry.
     - model ``alternating_report``, ``dominant_over_weaker_component`` and ``restart_from_unit_vector``;
       bench ``arithmetic``
   * - S3
     - high
     - An asynchronously asserted reset reaches the synchronous resets of
       thousands of flops at different times around an edge, so a waiting
       weight beat can be corrupted while ``wgt_tvalid`` stays high, and
       ``chan_tready`` still accepts a beat in the first edge of reset.
     - Reset assertion is synchronous too, and the port handshake registers
       enter reset one cycle before the rest of the core and leave it with it.
     - bench ``reset_core`` (reset during a held weight beat and during a
       report), ``reset_both``
   * - S4
     - medium
     - Rounded covariances need not be positive semidefinite, so a quadratic
       form can be negative, and a signless 32-bit gain word turns it into a
       huge gain.
     - Gains are unsigned, and a negative quadratic form is clamped to zero.
     - model ``negative_quadratic_form``; bench ``arithmetic`` (nearly orthogonal groups)

The plan for the releases after 1.0 (spare cells in 1.1, the symmetric
update clamp as a metal-only change in 1.2) was reviewed by reading it
against the requirements and the design of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Once ``rtl/cov_update.v`` holds the 1.2 clamp, a clean clone
       synthesizes 1.2 logic as its base. The placement then differs from
       the 1.1 masks, the ECO term never sees 0x8000, equivalence passes and
       the frozen comparison passes against a start that the same run built.
     - The base is synthesized from the RTL with the change reversed by
       ``tests/cases/sat16_asymmetric.patch``, and its routed DEF must match
       the committed placement digest of release 1.1 before the ECO runs.
     - ``make base-check`` (flow/eco/digest.py against
       flow/eco/base_1.1.sha256), seen to fail on a base built from the
       unreversed RTL (runs/eco-1.2.rst)
   * - E2
     - high
     - The bit-0 term has 16 literals. Spread over ordinary groups it draws
       on three or four of them, taps 15 D nets with 20 to 40 um of wire on
       drivers that cannot be resized and adds four to six gate levels, so a
       miss would first show at 1.2 sign-off.
     - The slack at the eight result D pins was read on 1.0, three lane
       groups sit beside each adder's result registers, and the 1.2 change
       ran as a trial ECO on the 1.1 candidate before 1.1 was released.
     - ``make update-slack`` on run 11 and on the trial ECO, sign-off slack
       of the trial (runs/release-1.1.rst)
   * - E3
     - high
     - The flow holds the scan flops and the spares dont-touch, so the
       database refuses the edits. The layout tool's routed database is not
       readable by the open tools, global_connect passes over dont-touch
       instances, and a GDS streamed from a DEF in another folder loses its
       signal vias with only a warning.
     - The ECO starts from 1.1's routed DEF, lifts dont-touch only on the
       instances it edits and runs no repair. Spares get their supplies
       before dont-touch. The flow's final stage streams the GDS from the
       ECO's own results folder.
     - the ECO stage's log (``make eco``), sign-off grid, routing, drc and
       lvs on 1.2
   * - E4
     - medium
     - Incremental routing moves neighbouring nets and clock trunks, which
       the frozen comparison does not see, and hold at FF has 8.9 ps of
       margin that a reroute can take.
     - The touched nets alone are routed while every other net is held as
       fixed special wiring, and their routing is spliced into the patched
       DEF. ``flow/eco/compare_wiring.py`` fails the stage on any other net
       rerouted or a changed clock net.
     - the wiring report of ``make eco`` (0 nets beyond the patch, 0 clock
       nets), clock arrivals and hold at FF before and after
       (runs/eco-1.2.rst), sign-off slack on 1.2
   * - E5
     - medium
     - The balance run decays a covariance until only R[2][1] = -j is left,
       which gives a live first power step and a zero second one, so the
       group becomes void with no restart. With the symmetric clamp,
       R[1][2] = +j decays with it and the generator's assertion fails. For
       an exactly Hermitian matrix a zero step never follows a live one, so
       the rule can no longer be reached from the ports, and the model
       tests still assert the old clamp.
     - The sequencer keeps the rule, and its unit test covers it with
       matrices that are not Hermitian. The balance run balances the decayed
       group on its weak eigenvector instead. The model tests expect the
       symmetric clamp, and :doc:`verification` states that the rule is
       unreachable from the ports.
     - unit test ``pm_seq`` (zero second step, zero third step, zero step
       after a restart); model ``update_passes`` and
       ``symmetric_saturation``; bench ``saturate`` and ``balance``;
       coverage and mutants on commit 531af70 (control mutants 14 of 20,
       at the bar, with survivor 109 on this rule)
   * - F1
     - high
     - With each spare flop on the gated clock of its unit, a later fix that
       needs a flop in the core control (ungated ``clk``) or in the output
       stream, where the nearest spare hangs on the sequencer's gate, gets a
       flop clocked in the wrong cycles or never, and moving its clock pin
       changes the frozen clock tree.
     - Spare flops stay on the ungated ``clk`` tree. A free-running flop with
       a spare multiplexer stands in for a gated register, and the idle cost
       is stated.
     - ``make check-floorplan`` (every spare flop's clock pin traced to
       ``clk`` through buffers only, seen to fail on
       ``tests/cases/spare_flop_gated.tcl``), idle power of the release 2.0
       run (runs/release-2.0.rst)
   * - F2
     - high
     - Sharing the reciprocals and the once-per-group products saves about
       10,000 cells, not the 23,400 that a target of 24,000 for the control
       units needs, since the full-rate parts and about 7,700 register bits
       stay.
     - An area table by part from the release 1.2 netlist first, a target
       of at most 35,000 cells, and a reason for each part that stays.
     - ``make area-parts`` and the table in :doc:`plan` ("Area of the
       control units in release 1.2"), synthesis counts by unit of the 2.0
       RTL in :doc:`plan` ("Size"): 33,082 cells
   * - F3
     - high
     - The only bench build defines the clock gate checks, which cover 4
       lanes, so nothing checks the binding 8-lane weight set figure.
     - A second build of the unchanged bench without the clock gate checks,
       on a copy of the RTL with LANES = 8, and a check of its figure
       against 19,700. The worst case with restarts comes from the budget
       table and the sequencer's test at 8 lanes.
     - ``make lanes8`` (seen to fail on a bound below the measured figure,
       ``make lanes8-fault``), ``make unit-pm-step`` at 4 and 8 lanes
   * - F4
     - medium
     - Rewritten control units draw new mutants, and the mutant check runs
       only the bench, which is locked for this release.
     - The bench is not edited. A miss of the control bar stays listed with
       its survivors and the bench operations that would catch them, and
       the units' own tests are extended.
     - mutant check of the release 2.0 run, client select test
       ``make unit-arith``, sign-off fault ``arith_client_stuck``
   * - F5
     - medium
     - At 24,000 cells for the control units the sizing rule would pick 8
       lanes over 4.
     - With the corrected target the rule still gives 4 lanes, and the Size
       section states the count against both figures of the requirements.
     - :doc:`plan` ("Size"): 70,928 cells at 4 lanes and 94,344 at 8 from
       the 2.0 RTL, about 79,300 and 105,500 placed

Release 2.1 and the 8-lane derivative
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Finding
     - Fix in the specification
     - Test or run
   * - G1
     - high
     - Only the derivative's design file would set LANES = 8, while the
       project's scripts compile the RTL without it and would pass on a
       4-lane build.
     - Every script that elaborates the RTL takes the configuration as one
       input (``make CONFIG=NAME``), builds in ``build/NAME`` and checks
       the lane count it elaborated. The derivative runs the locked bench in
       its sign-off build, and the idle clock gate check of every gate
       (``make gate-idle``) at its own lane count. The define hook is the one
       RTL change, and the 4-lane netlist is byte-identical to release
       2.1's and proved equal to the RTL of cb73a49.
     - ``make CONFIG=plumbline_l8`` of the bench, unit tests, four-state,
       gate check, synthesis, equivalence and layout, each printing 8 lanes
       (CI); ``make config-fault``, in which each configuration's netlist and
       defines fail the other's lane checks; the derivative's sign-off
       faults, which fail its own checks
   * - G2
     - high
     - The block's drop and the chip grid's drop add against one 3% per
       rail. Release 2.0 dropped 2.48% on VDD and 2.96% on VSS, leaving the
       chip 0.04% on VSS.
     - The block keeps at most 2.1% per rail from its M9 pins, as a goal in
       ``signoff/plumbline.toml`` beside the limit; the grid is planned
       again (:doc:`plan`, "Power grid") and judged with the sign-off ir
       check on the routed layout.
     - the goal fails on 2.0's layout (2.9554, at most 2.1); the ir check
       and goal of release 2.1's release run (runs/release-2.1.rst); the
       drop table of :doc:`integration`
   * - G3
     - medium
     - Views renamed after sign-off are not what sign-off judged, and a
       define applied at a chip top would turn every instance into 8 lanes.
     - The derivative keeps the name ``plumbline`` and is handed over as a
       library of its own (release 2.2).
     - the views check of the derivative's release run (run 21), whose
       LEF, netlist, GDS and Liberty cell name ``plumbline`` and whose pins
       keep the 4-lane LEF's names, edges and order
       (``scripts/views/pin_order.py``); ``make handoff`` in the same run,
       which hands the views over as the library ``plumbline_l8`` with
       Liberty libraries ``plumbline_l8_*`` and a MANIFEST of 8 lanes, and
       ``make handoff-fault``, which fails on them handed over as
       ``plumbline``; the section "The 8-lane derivative" of
       :doc:`integration`
   * - G4
     - high
     - The integration notes of release 2.0 gave the power table and the
       drop split of release 1.2.
     - Every figure of the integration notes comes from the release run of
       the release they describe and names it.
     - :doc:`integration` of release 2.1, each table naming the release
       run of 2.1 (runs/release-2.1.rst)

Release 2.3, the derivative's lanes in their columns
----------------------------------------------------

The plan for release 2.3 gives the derivative's east end the room its
control units need and holds each lane in the column of its macros. It was
reviewed against the placement of release 2.2 and the pins (H1 to H4).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Finding
     - Fix in the specification
     - Test or run
   * - H1
     - medium
     - With gaps of 3 um the middle gap of bank 1, through which ``clk``
       enters, lies under pair 2's channel or macro 5, and the halos leave
       no site beside the pin, so the root buffer would sit about 44 um
       north, over a macro or up a channel of 278 bus pins.
     - The gap between pairs 1 and 2 is 11 um wide, so the pin and the
       root buffer sit in 7 um of rows between the halos (:doc:`plan`,
       "8-lane derivative"); the moved pin is listed in :doc:`integration`.
     - the clock entry check of ``make check-floorplan`` on the routed DEF
       (pin and root buffer in the gap, no segment of the net over a
       macro), seen to fail on a pin moved out of the gap; the clock tree
       report of run 23
   * - H2
     - medium
     - The lane-sum tree and the accumulators (about 660 um2 placed) sit at
       the centre of the lane span, so columns 3 and 4 would be far above
       the core's density and lanes 3 and 4 would miss their bounds.
     - The centre gap of 11 um holds the tree, counted in the widths.
     - ``make lane-columns`` on the placement of run 23, and the densities
       of the lane band, the centre gap and the east end at placement
   * - H3
     - low
     - A gap set as a setting and the 2.1 rule that divides the width
       evenly can differ by a few nanometres, and no check would see the
       4-lane macros move.
     - A configuration that sets no gaps takes release 2.1's code unchanged.
     - ``make floorplan-digest`` in CI, which compares the 4-lane macros and
       pins with release 2.1's to the database unit, and
       ``make floorplan-digest-fault``, in which a macro moved by one unit
       fails it; the 4-lane DEF checksum of run 25
   * - H4
     - low
     - 122 south pins sit at the west end; at two tracks each they need
       11.7 um of edge, so a 10 um west column would put 38 or more of them
       under macro 0 of bank 1, away from their port registers.
     - The west column is 15.6 um wide, as the south-west pins at two M5
       tracks need, and those pins move into it.
     - the pin edge and port register checks of ``make check-floorplan``
       (every south pin west of bank 1, every port register of an APB or
       reset pin in the west column); port-register skew in the release
       run of ``plumbline_l8``, run 24

Release 3.0, the 1.5 GHz speed grade
------------------------------------

The plan for release 3.0 builds the 4-lane block at 1.5 GHz on release
2.1's outline and pins. It was reviewed against release 2.1's routed layout
timed at 666.6 ps and against the derivative's records (J1 to J5).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Finding
     - Fix in the specification
     - Test or run
   * - J1
     - high
     - The memory figure of the plan (+46.9 ps into a covariance macro's
       write data) dates from release 1.0 and would be about -27 ps at
       666.6 ps. The macros' clock-to-output comes from a view that is
       typical only, so sizing or skew on the banks would close the path on
       an estimate.
     - Memory paths are a class of their own, timed on release 2.1's layout
       first and fixed at their cause (a register stage at the macro pins
       or after the outputs), with the memory clocks kept balanced, and
       reported apart in every record.
     - ``make path-classes`` on release 2.1's routed layout at 666.6 ps
       (:doc:`plan`, "1.5 GHz speed grade": writes +50.0 ps, reads +271.3
       ps, so no stage is added), and the memory classes of each attempt in
       runs/release-3.0.rst
   * - J2
     - medium
     - The floorplan check holds the starting utilization to 62% plus or
       minus one point, which leaves 3.3% of the cells for the speed
       grade's growth on 2.1's core.
     - The drop-in's outline governs. Its floorplan check compares outline
       and pins with 2.1's and reports the starting utilization.
     - ``make floorplan-digest`` of ``plumbline_1g5`` (outline, core, pins
       and supply pins against 2.1's digest) and ``make
       floorplan-digest-fault`` (one channel pin moved by one unit fails
       it), ``make lef-pins`` and ``make lef-pins-fault`` on the hand-off
       LEF, and the starting utilization in check-floorplan (62.23%)
   * - J3
     - medium
     - A placement gate of 5% of the period lets a layout route at -33 ps,
       while the tree costs 26 to 36 ps before its repair.
     - A placement more than 33 ps short after repair goes back; detailed
       routing starts only with no global-route overflow and non-negative
       setup after the tree and its repair.
     - the placed and post-tree slacks by class of each attempt in
       runs/release-3.0.rst (``make path-classes`` on the placed and tree
       DEFs), and ``make groute`` ahead of detailed routing
   * - J4
     - medium
     - A third full flow with its checks and the released layouts' checksums
       might not fit CI's 60 minutes.
     - The three build side by side at pinned thread counts, with the time
       stated; the released ones stop after placement if they do not fit.
     - CI on fresh clones of 19b1b3c, 1e62e3a and bc93826 (32, 39 and 28
       minutes, the three layouts through detailed routing), with ``make released``
       (netlists and routed DEFs of both released configurations against
       their sums) and ``make released-fault``; the derivative's sign-off
       layout checks are left to its release runs (run 31 on the 3.0
       commit, run 34 on 3.1's), since three side by side ran out of memory
   * - J5
     - low
     - The constraints write one ``clk`` period as the literal 740.7 in the
       crossings and the reset ports, and a one-period bound on the test
       bypass would make repair chase test-only paths.
     - The period is a setting of the configuration, every one-period bound
       follows it, and the bypass paths keep the shift bound.
     - the sdc, exceptions and constrained checks of sign-off on
       ``plumbline_1g5``, the configuration reader's check of each mode's
       ``CLK_PERIOD_PS`` against the design file, and the constraints diff
       in runs/release-3.0.rst
