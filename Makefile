include tools/tools.mk
-include flow/flow.mk

.DEFAULT_GOAL := help

LANES     ?= 4
RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTH_DIR := build/synth
NETLIST   ?= $(SYNTH_DIR)/plumbline.v

.PHONY: help synth cells equiv clean-synth

help:
	@echo "make ci       the test command of CI"
	@echo "make synth    netlist, cell counts and timing at SS in $(SYNTH_DIR)"
	@echo "make cells    cell counts by unit of NETLIST"
	@echo "make equiv    prove NETLIST (default $(NETLIST)) equal to the RTL"
	@echo "make final    routed layout of release 1.1, the base, in build/flow/final"
	@echo "make eco      the metal-only change of release 1.2 on the base, in build/flow/eco_final"
	@echo "make views    GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block in build/views"
	@echo "make signoff  layout, views, own checks and the whole sign-off run"
	@echo "make power    idle and workload power at TT of the routed layout, and their ratio"
	@echo "make vt-share cells of the routed netlist by threshold voltage"
	@echo "make worst-paths  worst setup (SS) and hold (FF) paths by unit of LAYOUT_RESULTS, with PATHS_SPEF"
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
		$(SYNTH_RUN) $(SYNTH_DIR) plumbline $(LANES) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
			|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }; \
		tclsh scripts/count_cells.tcl $(SYNTH_DIR)/plumbline.v plumbline > $(SYNTH_DIR)/cells.txt; \
		cp constraints/func.sdc $(SYNTH_DIR)/plumbline.sdc; \
		echo $$digest > $(SYNTH_DIR)/inputs.sha256; \
	fi
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

cells:
	@tclsh scripts/count_cells.tcl $(NETLIST) plumbline

# The layout's base is release 1.1, built from the RTL with the change of
# release 1.2 reversed. The ECO stage then makes that change in metal.
BASE_PATCH ?= tests/cases/sat16_asymmetric.patch
BASE_DIR := build/base

.PHONY: synth-base

synth-base:
	rm -rf $(BASE_DIR)/rtl
	mkdir -p $(BASE_DIR)/rtl
	cp $(RTL_FILES) $(BASE_DIR)/rtl/
	$(if $(BASE_PATCH),patch -s -p1 -d $(BASE_DIR) < $(BASE_PATCH))
	$(MAKE) synth SYNTH_DIR=$(BASE_DIR)/synth RTL_FILES="$(addprefix $(BASE_DIR)/,$(RTL_FILES))"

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
# the saturate run, seen to fail on the update clamp of release 1.1
bench-fault:
	BENCH_DIR=build/bench_fault VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/gate_enable_stuck.patch \
		"clock gate u_mac_array.u_control_gate" idle
	BENCH_DIR=build/bench_fault_clamp VERILATE='$(SIM_VERILATE)' tb/expect_fail.sh tests/cases/sat16_asymmetric.patch \
		"expected tdata" saturate

signoff-function:
	signoff run signoff/plumbline.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

placed-netlist: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$(abspath build/flow/placed.v) \
		$(PNR_EXE) -exit flow/write_netlist.tcl

equiv-placed: placed-netlist
	$(MAKE) equiv NETLIST=build/flow/placed.v

equiv-final: eco
	$(MAKE) equiv NETLIST=$(ECO_FINAL_DIR)/6_final.v

early: place
	signoff run signoff/plumbline.toml --early build/flow/placed.def -j 4 --out build/signoff/early

# The routed layout fails here on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an unrouted
# net, a router DRC marker, negative slack that signoff/pending does not
# list, or an ECO that changed more than metal and vias up to M6.
LAYOUT_CHECKS = placement,macros,grid,routing,parasitics,constrained,exceptions,sdc,slack,electrical,clocks,frozen

layout-check: eco
	signoff run signoff/plumbline.toml --only $(LAYOUT_CHECKS) -j 8 --out build/signoff/layout

# CI runs the checks side by side: the function checks beside the layout,
# and the early run beside the clock tree and routing. Output is kept whole
# for each check. The thread counts stay pinned, so the layout repeats.
CI_JOBS := 6

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks

.PHONY: ci-checks routed-scan-shift

ci-checks: model-test bench bench-fault four-state signoff-function layout-check equiv-final early check-floorplan routed-scan-shift vt-share scan-hold

routed-scan-shift: eco
	$(MAKE) scan-shift

# simulations that the sign-off command does not run
.PHONY: four-state scan-shift

four-state:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' scripts/four_state/run.sh

# The routed netlist is not rebuilt here, so that a check never restarts the
# layout. make eco writes it.
SCAN_NETLIST ?= build/flow/eco_final/6_final.v

scan-shift:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' SIM_FOURSTATE_RUN='$(SIM_FOURSTATE_RUN)' FLOW_HOME='$(FLOW_HOME)' scripts/scan_shift/run.sh --netlist $(SCAN_NETLIST)

# hand-off views of the routed block
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_DIR := build/views

.PHONY: views views-check

views: eco
	PNR_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) scripts/views/build.sh \
		$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)

views-check: views
	FLOW_HOME=$(FLOW_HOME) scripts/views/check.sh $(VIEWS_DIR)

# targets that the sign-off command does not measure, on the routed layout
LAYOUT_RESULTS ?= $(ECO_RESULTS)
IDLE_MAX_PCT   := 15
SLVT_MAX_PCT   := 32
STA            ?= sta
POWER_FLAGS    ?=

.PHONY: power vt-share utilization

# POWER_FLAGS takes the script's options, such as --spef FILE or --out DIR
power: eco
	SIM_VERILATE='$(SIM_VERILATE)' FLOW_HOME='$(FLOW_HOME)' STA='$(STA)' IDLE_MAX_PCT=$(IDLE_MAX_PCT) \
		scripts/power/run.sh --results $(LAYOUT_RESULTS) $(POWER_FLAGS)

vt-share: eco
	@mkdir -p build/power
	LEFS='$(PLATFORM_LEFS)' NETLIST=$(LAYOUT_RESULTS)/6_final.v SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		REPORT=build/power/vt_share.txt $(OPENROAD) -no_init -exit scripts/power/vt_share.tcl

utilization: eco
	@mkdir -p build/power
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=build/power/utilization.txt \
		$(OPENROAD) -no_init -exit scripts/power/utilization.tcl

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

scan-hold: eco
	@mkdir -p build/scan
	LEFS='$(PLATFORM_LEFS)' DEF=$(LAYOUT_RESULTS)/6_final.def REPORT=build/scan/hold_buffers.txt SCAN_HOLD_MAX=$(SCAN_HOLD_MAX) \
		$(OPENROAD) -no_init -exit scripts/scan/hold_buffers.tcl

# The whole sign-off run, after the layout, the views and the checks of our
# own. The layout is the ECO of the 1.1 base, and sign-off proves its netlist
# equal to the synthesized netlist of the RTL, which is built here too.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff

.PHONY: signoff-checks

signoff:
	$(MAKE) -j 4 --output-sync=target signoff-checks
	signoff run signoff/plumbline.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) worst-paths

signoff-checks: synth eco views-check bench bench-fault four-state routed-scan-shift check-floorplan power vt-share utilization scan-hold
