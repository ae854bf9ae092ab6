# words: OUT_DIR TOP DEFINES SDC RTL_FILES
# DEFINES is the configuration's defines, NAME=VALUE joined by commas, or -
lassign $argv out top defines sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# slow corner: LVT first, since the first library sets the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]

# SLVT logic, but no SLVT flops
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]

# RVT only for the clock gate and reset select that the RTL instantiates and the port driver
# that the constraints name
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz]

# macros last, their units are ns and pF
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

# The layout swaps flops for SDFH scan flops, which DFFHQx4 lacks. The
# platform bars the fractional sizes for congestion, so they are barred here
# too, and clock gates come only from the RTL.
set_dont_use {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

set define_words {}
if {$defines ne "-"} {
    foreach define [split $defines ,] {
        lappend define_words -define $define
    }
}
read_rtl -top $top {*}$define_words $rtl_files

# one module for each unit, so that cells count by unit
set units {
    mac_array mac_lane lane_sum row_acc cov_store cov_update
    ingest core_ctrl regfile apb_bridge
    pm_seq scalar_unit out_unit arith_unit
    clock_gate reset_sync sync_bit
}
set modules [lmap file $rtl_files { file rootname [file tail $file] }]
set kept {}
foreach unit $units {
    if {$unit in $modules} {
        lappend kept $unit
    }
}
set_keep_hierarchy $kept

# sign-off compares registers by name and stored value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# An SDC line that fails is only a warning here, so a missing period
# setting would leave the core clock out unseen.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set: the constraints read the clk period from it"
}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are ideal here as they are at sign-off after the tree.
set_clock_latency 0 [all_clocks]

# This timer cuts the case of test_mode only at its port, so it would time
# the reset ports through the test bypass to every register, a path that
# exists only in test mode. What stays in operation is a bare wire to the
# first synchronizer stage.
set_false_path -from [get_ports {rst_n apb_rst_n}]

# every gate that the RTL places stays, also one that is always enabled
set_dont_touch [get_cells -hierarchical u_icg]
set_dont_touch [get_cells -hierarchical u_select]

# aim 5% beyond the sign-off derate, as room for the layout
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v

# reports at the sign-off derate
set_timing_derate -late -cell_delay 1.05
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_wns > $out/timing.txt
report_tns >> $out/timing.txt
report_checks -path_count 20 >> $out/timing.txt
report_checks -path_count 100 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt
