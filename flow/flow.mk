FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_THREADS ?= 4

FLOW_BUILD := $(abspath build/flow)
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/plumbline/base
NETLIST ?= $(abspath build/base/synth/plumbline.v)
FLOW_SDC ?= $(abspath constraints/flow.sdc)
PLACED_DEF := $(FLOW_BUILD)/placed.def
LAYOUT_PICTURE ?= doc/layout.png
FLOORPLAN_EDIT ?=
CHAIN_DEF ?= $(FLOW_BUILD)/eco_final/6_final.def
CHAIN_EDIT ?=
SPARE_EDIT ?=

# DFFHQx4 has no scan twin. The platform sets its own list, so the whole list
# goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own stages run one at a time, also under make -j.
ORFS := $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PNR_EXE) \
	NETLIST=$(NETLIST) \
	FLOW_SDC=$(FLOW_SDC) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: floorplan place layout-picture check-floorplan flow-clean

# A new netlist or constraint file starts the layout again from the netlist.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

# The netlist is copied in only once synthesis has finished, also under
# make -j.
floorplan: synth-base
	$(MAKE) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: synth-base
	$(MAKE) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DEF)

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LEFS='$(PLATFORM_LEFS)' DEF=$(PLACED_DEF) PICTURE=$(abspath $(LAYOUT_PICTURE)) \
		$(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(abspath $(LAYOUT_PICTURE)) -colors 32 -define png:compression-level=9 $(abspath $(LAYOUT_PICTURE))

check-floorplan: eco
	LEFS='$(PLATFORM_LEFS)' DEF=$(PLACED_DEF) NETLIST=$(FLOW_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(FLOW_CONFIG) \
		FLOORPLAN_EDIT=$(FLOORPLAN_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEFS='$(PLATFORM_LEFS)' DEF=$(CHAIN_DEF) FLOW_CONFIG=$(FLOW_CONFIG) CHAIN_EDIT=$(CHAIN_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_chains.tcl
	LEFS='$(PLATFORM_LEFS)' DEF=$(CHAIN_DEF) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_EDIT=$(SPARE_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_spares.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(PLACED_DEF)

# stages after placement
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: cts route final

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/

# metal-only change on the routed base, in a flow variant of its own
ECO_PATCH ?= flow/eco/sat16_symmetric.eco
ECO_DIR := $(FLOW_BUILD)/eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/plumbline/eco
ECO_FINAL_DIR := $(FLOW_BUILD)/eco_final
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco ECO_DIR=$(ECO_DIR)

# The base must be release 1.1 as released, so its placement is checked
# against the digest of 1.1's routed DEF (fill and taps included) before the
# change is made.
BASE_DIGEST := flow/eco/base_1.1.sha256

.PHONY: base-check eco

base-check: final
	python3 flow/eco/digest.py $(FLOW_RESULTS)/6_final.def --check $(BASE_DIGEST)

# The stage is redone only when the content of its inputs changes: the
# base's routed DEF and constraints, the patch, the stage's scripts and the
# flow settings.
ECO_INPUTS = $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.sdc $(ECO_PATCH) \
	$(sort $(wildcard flow/eco/*.tcl flow/eco/*.py)) $(FLOW_CONFIG) constraints/flow.sdc
ECO_OUTPUTS = $(ECO_FINAL_DIR)/6_final.def $(ECO_FINAL_DIR)/6_final.gds $(ECO_FINAL_DIR)/6_final.v \
	$(ECO_RESULTS)/6_final.odb $(ECO_DIR)/wiring.txt

eco: base-check
	@digest=$$(sha256sum $(ECO_INPUTS) | sed 's| .*/| |' | sha256sum | cut -d' ' -f1); \
	if [ "$$digest" = "$$(cat $(ECO_FINAL_DIR)/inputs.sha256 2>/dev/null)" ] && ls $(ECO_OUTPUTS) >/dev/null 2>&1; then \
		echo "ECO inputs unchanged, keeping $(ECO_FINAL_DIR)"; \
	else \
		$(MAKE) eco-stage && echo "$$digest" > $(ECO_FINAL_DIR)/inputs.sha256; \
	fi

.PHONY: eco-stage

eco-stage:
	rm -rf $(ECO_DIR) $(ECO_RESULTS) $(ECO_FINAL_DIR)
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	ECO_BASE_DEF=$(FLOW_RESULTS)/6_final.def ECO_PATCH=$(abspath $(ECO_PATCH)) \
		$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=eco_route
	python3 flow/eco/splice_def.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def \
		$(ECO_DIR)/touched_nets.txt $(ECO_DIR)/eco.def
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco/finish.tcl) RUN_LOG_NAME_STEM=eco_finish
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	python3 flow/eco/compare_wiring.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
		$(ECO_DIR)/touched_nets.txt $(ECO_DIR)/wiring.txt
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/
