include tools/tools.mk

# Every target builds one configuration of the RTL, signoff/$(CONFIG).toml,
# in a folder of its own. Its design file gives the defines, the lane count
# (PLUMBLINE_LANES, or 4) and the flow settings. The lane checks compare
# netlists and simulation logs with the configuration's lane count.
CONFIG ?= plumbline
CONFIG_VALUES := $(shell python3 scripts/config/config.py $(CONFIG))
ifneq ($(.SHELLSTATUS),0)
$(error configuration $(CONFIG) cannot be read)
endif
override LANES   := $(word 1,$(CONFIG_VALUES))
override DEFINES := $(word 2,$(CONFIG_VALUES))
override BUILD   := build/$(CONFIG)
DESIGN_FLOW_CONFIG := $(word 4,$(CONFIG_VALUES))
# clk period in ps, which the constraints read
override CLK_PERIOD_PS := $(word 5,$(CONFIG_VALUES))
export CLK_PERIOD_PS
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
NETLIST_LANES := python3 scripts/config/lanes.py $(CONFIG) netlist

RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTH_DIR := $(BUILD)/synth
NETLIST   ?= $(abspath $(SYNTH_DIR)/plumbline.v)

-include flow/flow.mk

.DEFAULT_GOAL := help

.PHONY: help synth cells equiv clean-synth

help:
	@echo "make ci       the test command of CI"
	@echo "make CONFIG=NAME TARGET  TARGET for configuration NAME (signoff/NAME.toml) in build/NAME,"
	@echo "              now $(CONFIG) with $(LANES) lanes in $(BUILD)"
	@echo "make bench    the bench on the RTL of the configuration"
	@echo "make phases   cycles by phase of each weight set in the bench's workload run"
	@echo "make lanes8   workload of $(LANES8_CONFIG), weight set within LANES8_BOUND"
	@echo "make weightset-cycles  workload figure of the configuration"
	@echo "make config-fault  builds that do not match their configuration, seen to fail the lane checks"
	@echo "make synth    netlist, cell counts and timing at SS in $(SYNTH_DIR)"
	@echo "make cells    cell counts by unit of NETLIST"
	@echo "make area-parts  cells and area of the control units by part"
	@echo "make equiv    prove NETLIST (default $(NETLIST)) equal to the RTL"
	@echo "make outline  outline at 62% starting utilization and 3:2 for NETLIST"
	@echo "make final    routed layout and GDS in $(BUILD)/flow/final"
	@echo "make views    GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block in $(BUILD)/views"
	@echo "make handoff  the checked views as library $(CONFIG) in $(BUILD)/handoff (make handoff-fault: under another name it fails)"
	@echo "make signoff  layout, views, own checks and the whole sign-off run"
	@echo "make power    idle and workload power at TT of the routed layout, and their ratio"
	@echo "make vt-share cells of the routed netlist by threshold voltage"
	@echo "make worst-paths  worst setup (SS) and hold (FF) paths by unit of LAYOUT_RESULTS, with PATHS_SPEF"
	@echo "make ir-layers  drop of the sign-off ir check by layer at its worst pins (IR_DIR, IR_DEF)"
	@echo "make update-slack slack at the update adders' result registers, after worst-paths"
	@echo "make path-classes setup at SS by class of path (CLASSES_NETLIST, CLASSES_SPEF, CLASSES_CLOCKS)"
	@echo "make groute   layout through global routing, to judge before detailed routing"
	@echo "make released netlist and routed DEF of a released configuration against its release"
	@echo "make lef-pins LEF footprint and pins of a 4-lane configuration against release 2.1's"

# Synthesis reruns only when the content of its inputs or the tool's version
# changes, since file dates move with every checkout.
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc scripts/count_cells.tcl

synth:
	@mkdir -p $(SYNTH_DIR)
	@digest=$$( { echo "$(SYNTH_VERSION) LANES=$(LANES) DEFINES=$(DEFINES) CLK_PERIOD_PS=$(CLK_PERIOD_PS)"; sha256sum $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SYNTH_DIR)/plumbline.v ] && [ "$$digest" = "$$(cat $(SYNTH_DIR)/inputs.sha256 2>/dev/null)" ]; then \
		echo "synthesis inputs unchanged, keeping $(SYNTH_DIR)/plumbline.v"; \
	else \
		rm -f $(SYNTH_DIR)/inputs.sha256; \
		echo "synthesis of plumbline, configuration $(CONFIG), defines $(DEFINES), log in $(SYNTH_DIR)/synth.log"; \
		$(SYNTH_RUN) $(SYNTH_DIR) plumbline $(DEFINES) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
			|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
		tclsh scripts/count_cells.tcl $(SYNTH_DIR)/plumbline.v plumbline > $(SYNTH_DIR)/cells.txt; \
		cp constraints/func.sdc $(SYNTH_DIR)/plumbline.sdc; \
		echo $$digest > $(SYNTH_DIR)/inputs.sha256; \
	fi
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	@$(NETLIST_LANES) $(SYNTH_DIR)/plumbline.v

cells:
	@$(NETLIST_LANES) $(NETLIST)
	@tclsh scripts/count_cells.tcl $(NETLIST) plumbline

# cells and area of the control units by part, from the registers each
# logic cell feeds
AREA_UNITS ?= $(basename $(notdir $(wildcard scripts/area/*.parts)))

.PHONY: area-parts

area-parts: synth
	@$(NETLIST_LANES) $(NETLIST)
	@for unit in $(AREA_UNITS); do \
		echo "$$unit"; \
		python3 scripts/area/parts.py $(NETLIST) $$unit scripts/area/$$unit.parts \
			$(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || exit 1; \
		echo; \
	done

equiv: synth
	@$(NETLIST_LANES) $(NETLIST)
	$(EQUIV_RUN) $(NETLIST) $(SYNTH_DIR) $(DEFINES) $(RTL_FILES)

clean-synth:
	rm -rf $(SYNTH_DIR)

# checks that every landing runs, in the order of their cost
.PHONY: model-test bench bench-fault signoff-function early placed-netlist equiv-placed equiv-final layout-check ci

model-test:
	python3 model/test_model.py

# The bench script builds the RTL without defines and with the clock gate
# checks, which cover 4 lanes and fail on a design of another count. A
# configuration with defines runs the same bench file in the build that
# sign-off uses, which leaves those checks out.
# cycles of each phase of every weight set in the bench's workload run
.PHONY: phases
phases:
	VERILATE='$(SIM_VERILATE)' scripts/phases/run.sh --config $(CONFIG) --out $(BUILD)/phases

# The bench script runs clk at 740.7 ps. A configuration at another period
# runs the same bench file at its own period in the sign-off build, with the
# clock gate checks where it has 4 lanes.
LOCKED_BENCH := $(if $(filter -,$(DEFINES)),$(filter 740.7,$(CLK_PERIOD_PS)))

bench:
ifneq ($(LOCKED_BENCH),)
	BENCH_DIR=$(BUILD)/bench VERILATE='$(SIM_VERILATE)' tb/run.sh
else
	VERILATE='$(SIM_VERILATE)' scripts/bench/run.sh --config $(CONFIG) --out $(BUILD)/bench
endif

# The idle clock gate checks, seen to fail on a gate that is always on, the
# saturate run, seen to fail on the update clamp of release 1.1, and a weight
# set, seen to stall with the shared unit held on the sequencer. The bench
# script's clock gate checks cover 4 lanes, so a configuration with defines
# runs the same faults on the gate check of every gate and on the bench in
# its sign-off build.
bench-fault:
ifeq ($(DEFINES),-)
	BENCH_DIR=$(BUILD)/bench_fault VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/gate_enable_stuck.patch \
		"clock gate u_mac_array.u_control_gate" idle
	BENCH_DIR=$(BUILD)/bench_fault_clamp VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/sat16_asymmetric.patch \
		"expected tdata" saturate
	BENCH_DIR=$(BUILD)/bench_fault_client VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/arith_client_stuck.patch \
		"did not finish within" reports_sets
else
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/gate_enable_stuck.patch "clock gate u_mac_array.u_control_gate" \
		scripts/gate_idle/run.sh --config $(CONFIG) --build $(UNIT_FAULT_DIR)/bench_gate
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/sat16_asymmetric.patch "expected tdata" \
		scripts/bench/run.sh --config $(CONFIG) --out $(UNIT_FAULT_DIR)/bench_clamp saturate
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/arith_client_stuck.patch "did not finish within" \
		scripts/bench/run.sh --config $(CONFIG) --out $(UNIT_FAULT_DIR)/bench_client reports_sets
endif

# idle clock gate check of every gate, the shared unit's included, at the
# configuration's lane count, and the gates held open that it must catch
.PHONY: gate-idle gate-idle-fault

gate-idle:
	VERILATE='$(SIM_VERILATE)' scripts/gate_idle/run.sh --config $(CONFIG) --build $(BUILD)/gate_idle

gate-idle-fault:
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/gate_arith_stuck.patch "clock gate u_arith_unit.u_gate" \
		scripts/gate_idle/run.sh --config $(CONFIG) --build $(UNIT_FAULT_DIR)/gate_arith
ifeq ($(LANES),8)
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/gate_lane5_stuck.patch "clock gate u_mac_array.g_lane[5].u_lane.u_lane_gate" \
		scripts/gate_idle/run.sh --config $(CONFIG) --build $(UNIT_FAULT_DIR)/gate_lane5
else
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/gate_lane0_stuck.patch "clock gate u_mac_array.g_lane[0].u_lane.u_lane_gate" \
		scripts/gate_idle/run.sh --config $(CONFIG) --build $(UNIT_FAULT_DIR)/gate_lane0
endif

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/function

placed-netlist: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$(FLOW_BUILD)/placed.v \
		$(PNR_EXE) -exit flow/write_netlist.tcl

equiv-placed: placed-netlist
	$(MAKE) CONFIG=$(CONFIG) equiv NETLIST=$(FLOW_BUILD)/placed.v

equiv-final: final
	$(MAKE) CONFIG=$(CONFIG) equiv NETLIST=$(FINAL_DIR)/6_final.v

early: place
	@$(NETLIST_LANES) $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out $(BUILD)/signoff/early

# The routed layout fails here on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an unrouted
# net, a router DRC marker or negative slack that signoff/pending does not
# list.
LAYOUT_CHECKS = placement,macros,grid,routing,parasitics,constrained,exceptions,sdc,slack,electrical,clocks

layout-check: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j 8 --out $(BUILD)/signoff/layout

# CI runs the checks side by side: the function checks beside the layout,
# and the early run beside the clock tree and routing. Output is kept whole
# for each check. The thread counts stay pinned, so the layout repeats.
CI_JOBS := 6

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks

# the 8-lane derivative's checks on its RTL, each in a make of its own
DERIVATIVE := plumbline_l8
DERIVATIVE_CHECKS := bench bench-fault gate-idle gate-idle-fault phases unit-arith unit-pm-step unit-pm-seq four-state
DERIVATIVE_TARGETS := $(addprefix $(DERIVATIVE)-,$(DERIVATIVE_CHECKS))

.PHONY: $(DERIVATIVE_TARGETS) config-fault

$(DERIVATIVE_TARGETS):
	$(MAKE) CONFIG=$(DERIVATIVE) $(patsubst $(DERIVATIVE)-%,%,$@)

# The derivative's layout and its checks run in one make, which builds the
# layout once for all of them. Its routed DEF must equal release 2.3's,
# whose layout the release runs judge whole, so CI leaves out its sign-off
# layout checks: three of them side by side ran the machine out of memory.
DERIVATIVE_LAYOUT_CHECKS := equiv-final early check-floorplan lane-columns routed-scan-shift vt-share scan-hold released

.PHONY: $(DERIVATIVE)-layout

$(DERIVATIVE)-layout:
	$(MAKE) CONFIG=$(DERIVATIVE) -j 3 --output-sync=target $(DERIVATIVE_LAYOUT_CHECKS)

# The speed grade's bench at its own period, and its layout with its checks
# in one make, as for the derivative. Its LEF must be release 2.1's.
SPEED_GRADE := plumbline_1g5
SPEED_GRADE_CHECKS := bench gate-idle four-state
SPEED_GRADE_TARGETS := $(addprefix $(SPEED_GRADE)-,$(SPEED_GRADE_CHECKS))
SPEED_GRADE_LAYOUT_CHECKS := layout-check equiv-final early check-floorplan floorplan-digest floorplan-digest-fault \
	routed-scan-shift vt-share scan-hold lef-pins lef-pins-fault

.PHONY: $(SPEED_GRADE_TARGETS) $(SPEED_GRADE)-layout

$(SPEED_GRADE_TARGETS):
	$(MAKE) CONFIG=$(SPEED_GRADE) $(patsubst $(SPEED_GRADE)-%,%,$@)

$(SPEED_GRADE)-layout:
	$(MAKE) CONFIG=$(SPEED_GRADE) -j 3 --output-sync=target $(SPEED_GRADE_LAYOUT_CHECKS)

.PHONY: ci-checks routed-scan-shift

ci-checks: model-test bench bench-fault gate-idle gate-idle-fault phases lanes8 lanes8-fault unit-arith unit-arith-fault unit-pm-step unit-pm-step-fault unit-flush unit-flush-fault unit-pm-seq unit-pm-seq-fault four-state four-state-fault signoff-function layout-check equiv-final early check-floorplan floorplan-digest floorplan-digest-fault routed-scan-shift vt-share scan-hold released released-fault $(DERIVATIVE_TARGETS) $(DERIVATIVE)-layout config-fault \
	$(SPEED_GRADE_TARGETS) $(SPEED_GRADE)-layout

routed-scan-shift: final
	$(MAKE) CONFIG=$(CONFIG) scan-shift

# Inputs of this configuration, presented as a configuration of another lane
# count, must fail the lane checks: the synthesized netlist in its scan shift
# run, and the bench built with this configuration's defines.
FAULT_CONFIG ?= $(if $(filter 4,$(LANES)),plumbline_l8,plumbline)

config-fault: synth
	FAULT_DIR=$(BUILD)/config_fault SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' FLOW_HOME='$(FLOW_HOME)' \
		tests/unit/expect_fail.sh - "has $(LANES) lanes, configuration $(FAULT_CONFIG) has" \
		scripts/scan_shift/run.sh --config $(FAULT_CONFIG) --netlist $(SYNTH_DIR)/plumbline.v --out $(BUILD)/config_fault/scan_shift
	FAULT_DIR=$(BUILD)/config_fault VERILATE='$(SIM_VERILATE)' \
		tests/unit/expect_fail.sh - "elaborated $(LANES) lanes, configuration $(FAULT_CONFIG) has" \
		scripts/bench/run.sh --config $(FAULT_CONFIG) --defines $(DEFINES) --out $(BUILD)/config_fault/bench apb

# The weight set at 8 lanes binds the cycle budget, but the bench's own
# build is at 4 lanes with clock gate checks written for 4. A second build
# of the unchanged bench file runs the workload in the 8-lane configuration,
# whatever CONFIG is. The fault run checks the figure against a bound one
# cycle below it.
LANES8_BOUND ?= 19700
LANES8_CONFIG ?= plumbline_l8

.PHONY: lanes8 lanes8-fault weightset-cycles

lanes8:
	VERILATE='$(SIM_VERILATE)' scripts/lanes8/run.sh --config $(LANES8_CONFIG) --bound $(LANES8_BOUND)

lanes8-fault:
	VERILATE='$(SIM_VERILATE)' scripts/lanes8/run.sh --config $(LANES8_CONFIG) \
		--build build/$(LANES8_CONFIG)/lanes8_fault --expect-over

# The workload figure of the configuration. Either build checks the lane
# count (the clock gate checks of the bench script, or the lane check).
weightset-cycles:
ifneq ($(LOCKED_BENCH),)
	VERILATE='$(SIM_VERILATE)' BENCH_DIR=$(BUILD)/workload tb/run.sh workload > /dev/null
else
	VERILATE='$(SIM_VERILATE)' scripts/bench/run.sh --config $(CONFIG) --out $(BUILD)/workload workload > /dev/null
endif
	@grep -E "^FIGURE weightset_cycles [0-9]+$$" $(BUILD)/workload/workload.log | \
		awk -v lanes=$(LANES) '{ print "weightset_cycles " $$3 " at " lanes " lanes"; found = 1 } END { exit !found }'

# unit tests on the top level, and the faults that each is seen to fail on
.PHONY: unit-pm-step unit-pm-step-fault unit-arith unit-arith-fault unit-flush unit-flush-fault unit-pm-seq unit-pm-seq-fault

UNIT_FAULT_DIR := $(BUILD)/unit_fault
UNIT_FAULT := FAULT_DIR=$(UNIT_FAULT_DIR) tests/unit/expect_fail.sh

unit-arith:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/arith/run.py --config $(CONFIG) --work $(BUILD)/arith

unit-arith-fault:
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/scalar_run_no_reset.patch "weight beats never came" \
		python3 tests/unit/arith/run.py --config $(CONFIG) --work $(UNIT_FAULT_DIR)/arith
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/arith_client_held.patch "client 3, expected 0" \
		python3 tests/unit/arith/run.py --config $(CONFIG) --work $(UNIT_FAULT_DIR)/arith_held
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/arith_valid_ungated.patch "reaches the scalar unit while client 1" \
		python3 tests/unit/arith/run.py --config $(CONFIG) --work $(UNIT_FAULT_DIR)/arith_ungated
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/arith_gate_always_on.patch "clock gate u_arith_unit.u_gate open at idle" \
		python3 tests/unit/arith/run.py --config $(CONFIG) --work $(UNIT_FAULT_DIR)/arith_gate

# flushes of the shared unit with operations in flight, and the sequencer's
# own test with its memory enables held low through reset
# the shared unit alone, the same in every configuration
unit-flush:
	$(MAKE) -C tests/unit/scalar flush BUILD=$(abspath $(BUILD))/scalar

unit-flush-fault:
	$(UNIT_FAULT) tests/cases/arith_newton_unflushed.patch "dropped by" \
		$(MAKE) -s -C tests/unit/scalar flush BUILD=$(abspath $(UNIT_FAULT_DIR))/flush_ports FLUSH_FLAGS=+ports_only
	$(UNIT_FAULT) tests/cases/arith_newton_unflushed.patch "operation in flight after a flush by" \
		$(MAKE) -s -C tests/unit/scalar flush BUILD=$(abspath $(UNIT_FAULT_DIR))/flush

unit-pm-seq:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/pm_seq/run.py --config $(CONFIG) --work $(BUILD)/pm_seq

unit-pm-seq-fault:
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/pm_gain_write_in_reset.patch "ERROR write enable during reset" \
		python3 tests/unit/pm_seq/run.py --config $(CONFIG) --work $(UNIT_FAULT_DIR)/pm_seq

unit-pm-step:
	VERILATE='$(SIM_VERILATE)' python3 tests/unit/pm_step/run.py --config $(CONFIG) --work $(BUILD)/pm_step

# The power step limit holds at 8 lanes, so these faults run at 8 lanes in
# every configuration.
unit-pm-step-fault:
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) tests/cases/pm_restart_highest.patch "(unit) holds" \
		python3 tests/unit/pm_step/run.py --lanes 8 --work $(UNIT_FAULT_DIR)/pm_step
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) - "above the limit of 41" \
		python3 tests/unit/pm_step/run.py --lanes 8 --step-limit 41 --work $(UNIT_FAULT_DIR)/pm_step_limit
	VERILATE='$(SIM_VERILATE)' $(UNIT_FAULT) - "above the limit of 10000" \
		python3 tests/unit/pm_step/run.py --lanes 8 --set-limit 10000 --work $(UNIT_FAULT_DIR)/pm_set_limit

# simulations that the sign-off command does not run
.PHONY: four-state four-state-fault scan-shift

four-state:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' \
		scripts/four_state/run.sh --config $(CONFIG) --out $(BUILD)/four_state

four-state-fault:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' $(UNIT_FAULT) tests/cases/valid_clear_synchronous.patch "ERROR: wgt_tvalid x with rst_n low" \
		scripts/four_state/run.sh --config $(CONFIG) --out $(UNIT_FAULT_DIR)/four_state_clear
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' $(UNIT_FAULT) tests/cases/valid_clear_synchronous.patch "ERROR: wgt_tvalid 1 with rst_n low" \
		scripts/four_state/run.sh --config $(CONFIG) --out $(UNIT_FAULT_DIR)/four_state_clear_busy
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' $(UNIT_FAULT) tests/cases/port_reset_unsynchronized.patch "ERROR: port reset 0 at clk edge" \
		scripts/four_state/run.sh --config $(CONFIG) --out $(UNIT_FAULT_DIR)/four_state_release

# The routed netlist is not rebuilt here, so that a check never restarts the
# layout. make final writes it.
SCAN_NETLIST ?= $(FINAL_DIR)/6_final.v

scan-shift:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' FLOW_HOME='$(FLOW_HOME)' \
		scripts/scan_shift/run.sh --config $(CONFIG) --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_shift

# hand-off views of the routed block
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR := $(BUILD)/views

HANDOFF_DIR := $(BUILD)/handoff

.PHONY: views views-check handoff handoff-fault

# The Liberty libraries carry the configuration's name, the cell is plumbline.
views: final
	@$(NETLIST_LANES) $(VIEWS_RESULTS)/6_final.v
	VIEWS_LIBRARY=$(CONFIG) PNR_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) scripts/views/build.sh \
		$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)
	@$(NETLIST_LANES) $(VIEWS_DIR)/plumbline.v

views-check: views
	@$(NETLIST_LANES) $(VIEWS_DIR)/plumbline.v
	VIEWS_LIBRARY=$(CONFIG) FLOW_HOME=$(FLOW_HOME) scripts/views/check.sh $(VIEWS_DIR)

# the checked views as a library of their own, $(HANDOFF_DIR)/$(CONFIG)
handoff: views-check
	scripts/views/handoff.sh $(CONFIG) $(VIEWS_DIR) $(HANDOFF_DIR)

# The views of this configuration handed over under another configuration's
# name (HANDOFF_OTHER) must fail: lane count and library names differ.
HANDOFF_OTHER ?= $(if $(filter 4,$(LANES)),plumbline_l8,plumbline)
handoff-fault: handoff
	@if scripts/views/handoff.sh $(HANDOFF_OTHER) $(VIEWS_DIR) $(BUILD)/handoff_fault; then \
		echo "HANDOFF FAULT MISSED: the views of $(CONFIG) were handed over as $(HANDOFF_OTHER)"; exit 1; \
	else echo "handoff-fault: the views of $(CONFIG) fail as $(HANDOFF_OTHER), as they should"; fi

# A 4-lane configuration is a drop-in for release 2.1: its LEF has 2.1's
# footprint, pin names, layers and shapes. The fault moves one pin shape of
# a copy by one nanometre.
LEF_PINS := tests/cases/lef_2.1.pins
LEF_PINS_FAULT := $(BUILD)/lef_pins_fault

.PHONY: lef-pins lef-pins-fault

ifeq ($(LANES),4)
lef-pins: views
	python3 scripts/views/lef_pins.py --compare $(LEF_PINS) $(VIEWS_DIR)/plumbline.lef

lef-pins-fault: views
	mkdir -p $(LEF_PINS_FAULT)
	awk '!moved && $$1 == "RECT" && in_pin { $$5 += 0.001; moved = 1 } /^  PIN / && $$2 != "VDD" && $$2 != "VSS" { in_pin = 1 } /^  END / { in_pin = 0 } { print } END { exit !moved }' \
		$(VIEWS_DIR)/plumbline.lef > $(LEF_PINS_FAULT)/moved.lef
	FAULT_DIR=$(LEF_PINS_FAULT) tests/unit/expect_fail.sh - "LEF PINS FAIL: 1 items differ" \
		python3 scripts/views/lef_pins.py --compare $(LEF_PINS) $(LEF_PINS_FAULT)/moved.lef
else
lef-pins lef-pins-fault:
	@echo "$@: $(LEF_PINS) holds release 2.1's 4-lane pins, and $(CONFIG) has $(LANES) lanes"
	@exit 1
endif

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
		scripts/power/run.sh --config $(CONFIG) --results $(LAYOUT_RESULTS) --out $(BUILD)/power $(POWER_FLAGS)

vt-share: final
	@mkdir -p $(BUILD)/power
	@$(NETLIST_LANES) $(LAYOUT_RESULTS)/6_final.v
	LEFS='$(PLATFORM_LEFS)' NETLIST=$(LAYOUT_RESULTS)/6_final.v SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		REPORT=$(BUILD)/power/vt_share.txt $(OPENROAD) -no_init -exit scripts/power/vt_share.tcl

utilization: final
	@mkdir -p $(BUILD)/power
	@$(NETLIST_LANES) $(LAYOUT_RESULTS)/6_final.def
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=$(BUILD)/power/utilization.txt \
		$(OPENROAD) -no_init -exit scripts/power/utilization.tcl

# the sign-off drop check's worst pins, with their drop split by layer
IR_DIR ?= build/signoff/$(CONFIG)/ir
IR_DEF ?= $(FINAL_DIR)/6_final.def

.PHONY: ir-layers

ir-layers:
	@$(NETLIST_LANES) $(IR_DEF)
	python3 scripts/ir/drop_by_layer.py $(IR_DIR) --def $(IR_DEF) --top 3

# worst paths by unit, setup at SS and hold at FF, with the FF parasitics
# from the folder of the SS ones
PATHS_SPEF ?= build/signoff/$(CONFIG)/parasitics/SS.spef

.PHONY: worst-paths

worst-paths:
	FLOW_HOME='$(FLOW_HOME)' LEFS='$(PLATFORM_LEFS)' OPENROAD='$(OPENROAD)' \
		scripts/paths/run.sh --config $(CONFIG) --results $(LAYOUT_RESULTS) --setup-spef $(PATHS_SPEF) --out $(BUILD)/paths

# setup and hold at the D pins of the update adders' result registers, where
# the saturation fix of release 1.2 adds logic
.PHONY: update-slack

update-slack: worst-paths
	tclsh scripts/paths/update_slack.tcl $(BUILD)/paths/func_setup.tsv $(BUILD)/paths/func_hold.tsv \
		$(BUILD)/paths/update_slack.txt

# Chains are stitched along the clock tree so that shift needs few hold
# buffers of its own.
SCAN_HOLD_MAX := 1000

.PHONY: scan-hold

scan-hold: final
	@mkdir -p $(BUILD)/scan
	@$(NETLIST_LANES) $(LAYOUT_RESULTS)/6_final.def
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=$(BUILD)/scan/hold_buffers.txt \
		SCAN_HOLD_MAX=$(SCAN_HOLD_MAX) $(OPENROAD) -no_init -exit scripts/scan/hold_buffers.tcl

# The released configurations rebuild their release netlists and routed DEFs
# byte for byte. The fault compares this configuration's netlist with the
# sums of another one.
RELEASED_SUMS := tests/cases/released.md5

.PHONY: released released-fault

released: synth final
	python3 scripts/config/released.py $(RELEASED_SUMS) $(CONFIG) synth=$(SYNTH_DIR)/plumbline.v def=$(FINAL_DIR)/6_final.def

released-fault: synth
	FAULT_DIR=$(BUILD)/released_fault tests/unit/expect_fail.sh - "RELEASED FAIL: $(FAULT_CONFIG) synth" \
		python3 scripts/config/released.py $(RELEASED_SUMS) $(FAULT_CONFIG) synth=$(SYNTH_DIR)/plumbline.v

# The whole sign-off run, after the layout, the views and the checks of our
# own. Sign-off proves the routed netlist equal to the synthesized netlist
# of the RTL, which is built here too.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff

.PHONY: signoff-checks

# The derivative's whole run takes four jobs, since its 107,000 cells at
# eight jobs would come near the machine's memory.
SIGNOFF_JOBS ?= $(if $(filter 4,$(LANES)),8,4)

signoff:
	$(MAKE) CONFIG=$(CONFIG) -j 4 --output-sync=target signoff-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) CONFIG=$(CONFIG) worst-paths

signoff-checks: synth final views-check handoff handoff-fault bench bench-fault gate-idle four-state routed-scan-shift check-floorplan power vt-share utilization scan-hold
