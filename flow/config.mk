export DESIGN_NAME = plumbline
export DESIGN_NICKNAME = plumbline
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
# The outline is frozen with the RTL. make outline derives it from the
# synthesized netlist, at 62% starting utilization and 3:2.
export DIE_AREA = 0 0 238.741 159.161
export CORE_AREA = 1.620 1.080 237.114 157.950
export START_UTILIZATION = 62
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export SCAN_PLAIN_REGISTERS = u_core_reset?* u_apb_reset?*

# macros and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export COVARIANCE_MACROS = *u_store?g_macro*
export OUTPUT_BUFFER_MACRO = *u_out_unit?*
export BANK_CHANNEL = 8.0
export WEST_COLUMN = 24.0
export PIN_PITCH = 0.384

# taps and power grid
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# straps: width, spacing within a pair, pitch of the pairs (um); M9 also its
# offset (doc/plan.rst "Power grid")
export PDN_M5 = 0.216 0.072 5.4
export PDN_M6 = 0.544 0.096 10.8
export PDN_M7 = 0.544 0.16 21.6
export PDN_M8 = 2.0 1.0 7.2
export PDN_M9 = 1.6 2.0 21.6 6.0

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS_CLK = 15
export SCAN_CHAINS_APB_CLK = 1
export SYNC_FIRST_STAGES = *_sync?stage\[0\]*
export SPARE_PITCH = 20
export SPARE_EAST_UNITS = u_pm_seq/ u_scalar_unit/ u_out_unit/ u_arith_unit/
export SPARE_EAST_CELLS = 4000
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
# setup margin of the repair after placement (ps)
export PLACE_SETUP_MARGIN ?= 5

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(FLOW_SDC)
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ADJUSTMENT = 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
