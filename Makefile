include tools/tools.mk
-include flow/flow.mk

.DEFAULT_GOAL := help

LANES     ?= 4
SYNTH_DEFINES ?= -
RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTH_DIR := build/synth
NETLIST   ?= $(SYNTH_DIR)/plumbline.v

.PHONY: help synth cells equiv clean-synth

help:
	@echo "make ci       the test command of CI"
	@echo "make lanes8   workload at 8 lanes on a copy of the RTL, weight set within LANES8_BOUND"
	@echo "make weightset-cycles  workload figure of the RTL as built"
	@echo "make synth    netlist, cell counts and timing at SS in $(SYNTH_DIR)"
	@echo "make cells    cell counts by unit of NETLIST"
	@echo "make area-parts  cells and area of the control units by part"
	@echo "make equiv    prove NETLIST (default $(NETLIST)) equal to the RTL"
	@echo "make outline  outline at 62% starting utilization and 3:2 for NETLIST"
	@echo "make final    routed layout and GDS in build/flow/final"
	@echo "make views    GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block in build/views"
	@echo "make signoff  layout, views, own checks and the whole sign-off run"
	@echo "make power    idle and workload power at TT of the routed layout, and their ratio"
	@echo "make vt-share cells of the routed netlist by threshold voltage"
	@echo "make worst-paths  worst setup (SS) and hold (FF) paths by unit of LAYOUT_RESULTS, with PATHS_SPEF"
	@echo "make ir-layers  drop of the sign-off ir check by layer at its worst pins (IR_DIR, IR_DEF)"
	@echo "make update-slack slack at the update adders' result registers, after worst-paths"

# Synthesis reruns only when the content of its inputs or the tool's version
# changes, since file dates move with every checkout.
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc scripts/count_cells.tcl

synth:
	@mkdir -p $(SYNTH_DIR)
	@digest=$$( { echo "$(SYNTH_VERSION) LANES=$(LANES)"; sha256sum $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SYNTH_DIR)/plumbline.v ] && [ "$$digest" = "$$(cat $(SYNTH_DIR)/inputs.sha256 2>/dev/null)" ]; then \
		echo "synthesis inputs unchanged, keeping $(SYNTH_DIR)/plumbline.v"; \
	else \
		rm -f $(SYNTH_DIR)/inputs.sha256; \
		echo "synthesis of plumbline, LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"; \
		$(SYNTH_RUN) $(SYNTH_DIR) plumbline $(SYNTH_DEFINES) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
			|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
		tclsh scripts/count_cells.tcl $(SYNTH_DIR)/plumbline.v plumbline > $(SYNTH_DIR)/cells.txt; \
		cp constraints/func.sdc $(SYNTH_DIR)/plumbline.sdc; \
		echo $$digest > $(SYNTH_DIR)/inputs.sha256; \
	fi
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

cells:
	@tclsh scripts/count_cells.tcl $(NETLIST) plumbline

# cells and area of the control units by part, from the registers each
# logic cell feeds
AREA_UNITS ?= $(basename $(notdir $(wildcard scripts/area/*.parts)))

.PHONY: area-parts

area-parts: synth
	@for unit in $(AREA_UNITS); do \
		echo "$$unit"; \
		python3 scripts/area/parts.py $(NETLIST) $$unit scripts/area/$$unit.parts \
			$(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || exit 1; \
		echo; \
	done

equiv: synth
	$(EQUIV_RUN) $(NETLIST) $(LANES) $(RTL_FILES)

clean-synth:
	rm -rf $(SYNTH_DIR)

# checks that every landing runs, in the order of their cost
.PHONY: model-test bench bench-fault signoff-function early placed-netlist equiv-placed equiv-final layout-check ci

model-test:
	python3 model/test_model.py

bench:
	VERILATE='$(SIM_VERILATE)' tb/run.sh

# the idle clock gate checks, seen to fail on a gate that is always on, and
# the saturate run, seen to fail on the update clamp of release 1.1, and a
# weight set, seen to stall with the shared unit held on the sequencer
bench-fault:
	BENCH_DIR=build/bench_fault VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/gate_enable_stuck.patch \
		"clock gate u_mac_array.u_control_gate" idle
	BENCH_DIR=build/bench_fault_clamp VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/sat16_asymmetric.patch \
		"expected tdata" saturate
	BENCH_DIR=build/bench_fault_client VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/arith_client_stuck.patch \
		"did not finish within" reports_sets

signoff-function:
	signoff run signoff/plumbline.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

placed-netlist: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$(abspath build/flow/placed.v) \
		$(PNR_EXE) -exit flow/write_netlist.tcl

equiv-placed: placed-netlist
	$(MAKE) equiv NETLIST=build/flow/placed.v

equiv-final: final
	$(MAKE) equiv NETLIST=$(FINAL_DIR)/6_final.v

early: place
	signoff run signoff/plumbline.toml --early build/flow/placed.def -j 4 --out build/signoff/early

# The routed layout fails here on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an unrouted
# net, a router DRC marker or negative slack that signoff/pending does not
# list.
LAYOUT_CHECKS = placement,macros,grid,routing,parasitics,constrained,exceptions,sdc,slack,electrical,clocks

layout-check: final
	signoff run signoff/plumbline.toml --only $(LAYOUT_CHECKS) -j 8 --out build/signoff/layout

# CI runs the checks side by side: the function checks beside the layout,
# and the early run beside the clock tree and routing. Output is kept whole
# for each check. The thread counts stay pinned, so the layout repeats.
CI_JOBS := 6

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks

.PHONY: ci-checks routed-scan-shift

ci-checks: model-test bench bench-fault lanes8 lanes8-fault unit-arith unit-arith-fault unit-pm-step unit-pm-step-fault unit-flush unit-flush-fault unit-pm-seq unit-pm-seq-fault four-state signoff-function layout-check equiv-final early check-floorplan routed-scan-shift vt-share scan-hold

routed-scan-shift: final
	$(MAKE) scan-shift

# The weight set at 8 lanes binds the cycle budget, but the bench's own
# build is at 4 lanes with clock gate checks written for 4. A second build
# of the unchanged bench file runs the workload on an 8-lane copy of the
# RTL. The fault run checks the figure against a bound one cycle below it.
LANES8_BOUND ?= 19700

.PHONY: lanes8 lanes8-fault weightset-cycles

lanes8:
	VERILATE='$(SIM_VERILATE)' scripts/lanes8/run.sh --bound $(LANES8_BOUND)

lanes8-fault:
	VERILATE='$(SIM_VERILATE)' scripts/lanes8/run.sh --build build/lanes8_fault --expect-over

# the workload figure of the RTL as built
weightset-cycles:
	VERILATE='$(SIM_VERILATE)' BENCH_DIR=build/workload tb/run.sh workload > /dev/null
	@grep -E "^FIGURE weightset_cycles [0-9]+$$" build/workload/workload.log | \
		awk -v lanes=$$(sed -nE 's/^    parameter LANES = ([0-9]+)$$/\1/p' rtl/plumbline.v) \
		'{ print "weightset_cycles " $$3 " at " lanes " lanes"; found = 1 } END { exit !found }'

# unit tests on the top level, and the faults that each is seen to fail on
.PHONY: unit-pm-step unit-pm-step-fault unit-arith unit-arith-fault unit-flush unit-flush-fault unit-pm-seq unit-pm-seq-fault

unit-arith:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/arith/run.py

unit-arith-fault:
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/scalar_run_no_reset.patch "weight beats never came" \
		python3 tests/unit/arith/run.py --work build/unit_fault/arith
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/arith_client_held.patch "client 3, expected 0" \
		python3 tests/unit/arith/run.py --work build/unit_fault/arith_held
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/arith_valid_ungated.patch "reaches the scalar unit while client 1" \
		python3 tests/unit/arith/run.py --work build/unit_fault/arith_ungated
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/arith_gate_always_on.patch "clock gate u_arith_unit.u_gate open at idle" \
		python3 tests/unit/arith/run.py --work build/unit_fault/arith_gate

# flushes of the shared unit with operations in flight, and the sequencer's
# own test with its memory enables held low through reset
unit-flush:
	$(MAKE) -C tests/unit/scalar flush

unit-flush-fault:
	tests/unit/expect_fail.sh tests/cases/arith_newton_unflushed.patch "dropped by" \
		$(MAKE) -s -C tests/unit/scalar flush BUILD=$(abspath build/unit_fault/flush_ports) FLUSH_FLAGS=+ports_only
	tests/unit/expect_fail.sh tests/cases/arith_newton_unflushed.patch "operation in flight after a flush by" \
		$(MAKE) -s -C tests/unit/scalar flush BUILD=$(abspath build/unit_fault/flush)

unit-pm-seq:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/pm_seq/run.py

unit-pm-seq-fault:
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/pm_gain_write_in_reset.patch "ERROR write enable during reset" \
		python3 tests/unit/pm_seq/run.py --work build/unit_fault/pm_seq

unit-pm-step:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/pm_step/run.py

unit-pm-step-fault:
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh tests/cases/pm_restart_highest.patch "(unit) holds" \
		python3 tests/unit/pm_step/run.py --lanes 8 --work build/unit_fault/pm_step
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh - "above the limit of 41" \
		python3 tests/unit/pm_step/run.py --lanes 8 --step-limit 41 --work build/unit_fault/pm_step_limit
	VERILATE='$(SIM_VERILATE)' tests/unit/expect_fail.sh - "above the limit of 10000" \
		python3 tests/unit/pm_step/run.py --lanes 8 --set-limit 10000 --work build/unit_fault/pm_set_limit

# simulations that the sign-off command does not run
.PHONY: four-state scan-shift

four-state:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' scripts/four_state/run.sh

# The routed netlist is not rebuilt here, so that a check never restarts the
# layout. make final writes it.
SCAN_NETLIST ?= build/flow/final/6_final.v

scan-shift:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' FLOW_HOME='$(FLOW_HOME)' scripts/scan_shift/run.sh --netlist $(SCAN_NETLIST)

# hand-off views of the routed block
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR := build/views

.PHONY: views views-check

views: final
	PNR_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) scripts/views/build.sh \
		$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)

views-check: views
	FLOW_HOME=$(FLOW_HOME) scripts/views/check.sh $(VIEWS_DIR)

# targets that the sign-off command does not measure, on the routed layout
LAYOUT_RESULTS ?= $(FLOW_RESULTS)
IDLE_MAX_PCT   := 15
SLVT_MAX_PCT   := 32
STA            ?= sta
POWER_FLAGS    ?=

.PHONY: power vt-share utilization

# POWER_FLAGS takes the script's options, such as --spef FILE or --out DIR
power: final
	SIM_VERILATE='$(SIM_VERILATE)' FLOW_HOME='$(FLOW_HOME)' STA='$(STA)' IDLE_MAX_PCT=$(IDLE_MAX_PCT) \
		scripts/power/run.sh --results $(LAYOUT_RESULTS) $(POWER_FLAGS)

vt-share: final
	@mkdir -p build/power
	LEFS='$(PLATFORM_LEFS)' NETLIST=$(LAYOUT_RESULTS)/6_final.v SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		REPORT=build/power/vt_share.txt $(OPENROAD) -no_init -exit scripts/power/vt_share.tcl

utilization: final
	@mkdir -p build/power
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=build/power/utilization.txt \
		$(OPENROAD) -no_init -exit scripts/power/utilization.tcl

# the sign-off drop check's worst pins, with their drop split by layer
IR_DIR ?= build/signoff/plumbline/ir
IR_DEF ?= build/flow/final/6_final.def

.PHONY: ir-layers

ir-layers:
	python3 scripts/ir/drop_by_layer.py $(IR_DIR) --def $(IR_DEF) --top 3

# worst paths by unit, setup at SS and hold at FF, with the FF parasitics
# from the folder of the SS ones
PATHS_SPEF ?= build/signoff/plumbline/parasitics/SS.spef

.PHONY: worst-paths

worst-paths:
	FLOW_HOME='$(FLOW_HOME)' LEFS='$(PLATFORM_LEFS)' OPENROAD='$(OPENROAD)' \
		scripts/paths/run.sh --results $(LAYOUT_RESULTS) --setup-spef $(PATHS_SPEF) --out build/paths

# setup and hold at the D pins of the update adders' result registers, where
# the saturation fix of release 1.2 adds logic
.PHONY: update-slack

update-slack: worst-paths
	tclsh scripts/paths/update_slack.tcl build/paths/func_setup.tsv build/paths/func_hold.tsv build/paths/update_slack.txt

# Chains are stitched along the clock tree so that shift needs few hold
# buffers of its own.
SCAN_HOLD_MAX := 1000

.PHONY: scan-hold

scan-hold: final
	@mkdir -p build/scan
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=build/scan/hold_buffers.txt SCAN_HOLD_MAX=$(SCAN_HOLD_MAX) \
		$(OPENROAD) -no_init -exit scripts/scan/hold_buffers.tcl

# The whole sign-off run, after the layout, the views and the checks of our
# own. Sign-off proves the routed netlist equal to the synthesized netlist
# of the RTL, which is built here too.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff

.PHONY: signoff-checks

signoff:
	$(MAKE) -j 4 --output-sync=target signoff-checks
	signoff run signoff/plumbline.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) worst-paths

signoff-checks: synth final views-check bench bench-fault four-state routed-scan-shift check-floorplan power vt-share utilization scan-hold
