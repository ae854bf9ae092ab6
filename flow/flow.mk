FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_THREADS ?= 4

# The layout of the configuration is built in its folder with the settings
# that its design file names. A trial can run beside it in a folder and with
# settings of its own (FLOW_BUILD, FLOW_CONFIG).
FLOW_BUILD ?= $(abspath $(BUILD)/flow)
FLOW_CONFIG ?= $(abspath $(DESIGN_FLOW_CONFIG))
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/plumbline/base
NETLIST ?= $(abspath $(BUILD)/synth/plumbline.v)
# The derivative and the speed grade read their own additions after the
# block's flow constraints. The joined file is written again only when its content
# changes, so that a checkout does not restart the layout.
FLOW_SDC_EXTRA_plumbline_l8 := constraints/flow_l8.sdc
FLOW_SDC_EXTRA_plumbline_1g5 := constraints/flow_1g5.sdc
FLOW_SDC_EXTRA := $(FLOW_SDC_EXTRA_$(CONFIG))
ifeq ($(FLOW_SDC_EXTRA),)
FLOW_SDC ?= $(abspath constraints/flow.sdc)
else
FLOW_SDC ?= $(abspath $(BUILD)/flow.sdc)
FLOW_SDC_JOINED := $(shell mkdir -p $(BUILD) && cat constraints/flow.sdc $(FLOW_SDC_EXTRA) | \
	{ cmp -s - $(FLOW_SDC) || cat constraints/flow.sdc $(FLOW_SDC_EXTRA) > $(FLOW_SDC); } && echo joined)
ifneq ($(FLOW_SDC_JOINED),joined)
$(error cannot join the flow constraints of $(CONFIG) into $(FLOW_SDC))
endif
endif
PLACED_DEF := $(FLOW_BUILD)/placed.def
LAYOUT_PICTURE ?= doc/layout.png
FLOORPLAN_EDIT ?=
CHAIN_DEF ?= $(FLOW_BUILD)/final/6_final.def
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

.PHONY: outline floorplan place layout-picture check-floorplan flow-clean

# The outline is derived once from the netlist of the RTL freeze and then
# copied into config.mk. OUTLINE_CELL_AREA (um2) stands in for the netlist's
# cell area, for a provisional outline before the freeze.
OUTLINE_MARGINS := 1.08 1.08 1.62 1.62
OUTLINE_CELL_AREA ?=

outline:
	@$(NETLIST_LANES) $(NETLIST)
	tclsh scripts/outline.tcl $(NETLIST) plumbline 62 '$(OUTLINE_MARGINS)' '$(OUTLINE_CELL_AREA)' -- $(PLATFORM_LEFS)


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
floorplan: synth
	$(MAKE) CONFIG=$(CONFIG) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(NETLIST_LANES) $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: synth
	$(MAKE) CONFIG=$(CONFIG) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(NETLIST_LANES) $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DEF)

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LEFS='$(PLATFORM_LEFS)' DEF=$(PLACED_DEF) PICTURE=$(abspath $(LAYOUT_PICTURE)) \
		$(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(abspath $(LAYOUT_PICTURE)) -colors 32 -define png:compression-level=9 $(abspath $(LAYOUT_PICTURE))

# unit and congestion maps of a placement, to judge a floorplan by
MAPS_DIR ?= $(FLOW_BUILD)/maps

.PHONY: maps

# where the lanes sit against their columns, and the room for the control
# units east of the last column (8-lane floorplan)
.PHONY: lane-columns
lane-columns: place
	python3 scripts/maps/lane_columns.py $(PLACED_DEF) $(LANES) $(PLATFORM_LEFS)

# routed length of each covariance macro's nets
.PHONY: bus-lengths
bus-lengths: final
	python3 scripts/maps/bus_lengths.py $(FLOW_BUILD)/final/6_final.def $(LANES) $(PLATFORM_LEFS)

# setup slack of the transport to the lane sum, the accumulator loop and the
# operand fan-out from the sequencer to each lane, at placement and after the
# tree
.PHONY: placed-groups
placed-groups: cts
	GROUPS_ODB=3_place.odb GROUPS_SDC=3_place.sdc GROUPS_PROPAGATED=0 GROUPS_LANES=$(LANES) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/paths/placed_groups.tcl) RUN_LOG_NAME_STEM=placed_groups
	GROUPS_ODB=4_cts.odb GROUPS_SDC=4_cts.sdc GROUPS_PROPAGATED=1 GROUPS_LANES=$(LANES) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/paths/placed_groups.tcl) RUN_LOG_NAME_STEM=cts_groups

# setup slack at SS by class of path (start unit to end unit) of a routed
# netlist, or of a synthesized one with CLASSES_SPEF=- and ideal clocks. It
# reads what is there and never starts a layout.
CLASSES_NETLIST ?= $(FINAL_DIR)/6_final.v
CLASSES_SPEF ?= build/signoff/$(CONFIG)/parasitics/SS.spef
CLASSES_OUT ?= $(BUILD)/classes

.PHONY: path-classes
path-classes:
	mkdir -p $(CLASSES_OUT)
	CLASSES_NETLIST=$(CLASSES_NETLIST) CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_SDC=constraints/func.sdc \
		CLASSES_CORNER=SS CLASSES_OUT=$(CLASSES_OUT) LEFS='$(PLATFORM_LEFS)' FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/paths/classes.tcl > $(CLASSES_OUT)/classes.log 2>&1; \
		status=$$?; grep -E '^(CLASSES|parasitics|Error|\[ERROR)' $(CLASSES_OUT)/classes.log; exit $$status

maps: $(PLACED_DEF)
	mkdir -p $(MAPS_DIR)
	python3 scripts/maps/units.py $(PLACED_DEF) $(MAPS_DIR)/units.png $(PLATFORM_LEFS)
	QT_QPA_PLATFORM=offscreen LEFS='$(PLATFORM_LEFS)' DEF=$(PLACED_DEF) TABLE=$(MAPS_DIR)/congestion.csv \
		$(OPENROAD) -no_init -gui scripts/maps/congestion.tcl > $(MAPS_DIR)/congestion.log 2>&1
	python3 scripts/maps/heat.py $(MAPS_DIR)/congestion.csv $(MAPS_DIR)/congestion.png

check-floorplan: final
	$(NETLIST_LANES) $(FLOW_RESULTS)/1_2_yosys.v
	LEFS='$(PLATFORM_LEFS)' DEF=$(PLACED_DEF) NETLIST=$(FLOW_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(FLOW_CONFIG) \
		FLOORPLAN_EDIT=$(FLOORPLAN_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEFS='$(PLATFORM_LEFS)' DEF=$(CHAIN_DEF) FLOW_CONFIG=$(FLOW_CONFIG) CHAIN_EDIT=$(CHAIN_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_chains.tcl
	LEFS='$(PLATFORM_LEFS)' DEF=$(CHAIN_DEF) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_EDIT=$(SPARE_EDIT) \
		$(OPENROAD) -no_init -exit scripts/check_spares.tcl
	python3 scripts/floorplan/clock_entry.py $(CHAIN_DEF) $(PLATFORM_LEFS)

# The 4-lane block keeps the outline, macro origins, orientations and pins of
# release 2.1 to the database unit. The speed grade keeps the outline and pins
# and may move its macros, which are then reported but pass. The fault moves
# one covariance macro, or for the speed grade one channel pin, by one unit in
# a copy of the DEF, and the comparison must report it moved.
FLOORPLAN_DIGEST := tests/cases/floorplan_2.1.digest
FLOORPLAN_DIGEST_FAULT := $(BUILD)/floorplan_digest_fault

.PHONY: floorplan-digest floorplan-digest-fault

# These depend on place, as early does, so that under make -j they never
# read a placed DEF that is missing or being replaced.
ifeq ($(CONFIG),plumbline)
floorplan-digest: place
	python3 scripts/floorplan/digest.py --compare $(FLOORPLAN_DIGEST) $(PLACED_DEF)

floorplan-digest-fault: place
	mkdir -p $(FLOORPLAN_DIGEST_FAULT)
	awk '!moved && index($$2, "u_store/g_macro") && $$3 ~ /^fakeram/ && $$6 == "(" { $$7 += 1; moved = 1 } { print } END { exit !moved }' \
		$(PLACED_DEF) > $(FLOORPLAN_DIGEST_FAULT)/moved.def
	FAULT_DIR=$(FLOORPLAN_DIGEST_FAULT) tests/unit/expect_fail.sh - "moved: macro u_mac_array/u_store/g_macro" \
		python3 scripts/floorplan/digest.py --compare $(FLOORPLAN_DIGEST) $(FLOORPLAN_DIGEST_FAULT)/moved.def
else ifeq ($(CONFIG),plumbline_1g5)
floorplan-digest: place
	python3 scripts/floorplan/digest.py --compare $(FLOORPLAN_DIGEST) --kinds die,core,pin,supply $(PLACED_DEF)

floorplan-digest-fault: place
	mkdir -p $(FLOORPLAN_DIGEST_FAULT)
	awk '/^PINS /, /^END PINS/ { if ($$1 == "-") pin = ($$2 == "chan_tdata[0]"); if (pin && !moved && $$2 == "FIXED" && $$3 == "(") { $$5 += 1; moved = 1 } } { print } END { exit !moved }' \
		$(PLACED_DEF) > $(FLOORPLAN_DIGEST_FAULT)/moved_pin.def
	FAULT_DIR=$(FLOORPLAN_DIGEST_FAULT) tests/unit/expect_fail.sh - "moved: pin chan_tdata[0] " \
		python3 scripts/floorplan/digest.py --compare $(FLOORPLAN_DIGEST) --kinds die,core,pin,supply $(FLOORPLAN_DIGEST_FAULT)/moved_pin.def
else
floorplan-digest floorplan-digest-fault:
	@echo "$@: $(FLOORPLAN_DIGEST) holds the 4-lane floorplan of release 2.1, so it runs with CONFIG=plumbline or plumbline_1g5 only, not $(CONFIG)"
	@exit 1
endif

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(PLACED_DEF)

# stages after placement
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: cts groute route final

cts: place
	$(ORFS) cts

# global routing alone, to judge overflow and timing before detailed routing
groute: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/
