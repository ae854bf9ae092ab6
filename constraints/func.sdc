# times in ps, loads in fF

# core clock
# The period is a setting of the configuration (CLK_PERIOD_PS, from its
# design file), and every bound of one clk period below follows it.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 250 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# operation: scan shift and the test bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bridge [at_mean_arrival apb_clk]

# channel reports
set chan_inputs [get_ports {chan_tvalid chan_tdata[*] chan_tdest[*] chan_tlast}]
set_input_delay {*}$core -max 330 $chan_inputs
set_input_delay {*}$core -min 0 $chan_inputs
set_output_delay {*}$core -max 330 [get_ports chan_tready]
set_output_delay {*}$core -min 0 [get_ports chan_tready]

# schedule commands
set sched_inputs [get_ports {sched_valid sched_data[*]}]
set_input_delay {*}$core -max 300 $sched_inputs
set_input_delay {*}$core -min 0 $sched_inputs
set_output_delay {*}$core -max 300 [get_ports sched_ready]
set_output_delay {*}$core -min 0 [get_ports sched_ready]

# weights
set wgt_outputs [get_ports {wgt_tvalid wgt_tdata[*] wgt_tdest[*] wgt_tlast}]
set_output_delay {*}$core -max 370 $wgt_outputs
set_output_delay {*}$core -min 0 $wgt_outputs
set_input_delay {*}$core -max 370 [get_ports wgt_tready]
set_input_delay {*}$core -min 0 [get_ports wgt_tready]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bridge -max 4000 $apb_inputs
set_input_delay {*}$bridge -min 0 $apb_inputs
set_output_delay {*}$bridge -max 4000 $apb_outputs
set_output_delay {*}$bridge -min 0 $apb_outputs

# The reset ports are asynchronous and reach the first stage of their
# synchronizers. One clk period bounds the wire so that the stage keeps time
# to settle, and hold has no meaning against an unrelated edge.
# rst_n also reaches the asynchronous clear of the weight valid register. The
# clear's release needs no recovery or removal check, because the port reset
# holds that register low at the two clk edges that can first see the release
# (asserted in the four-state run). The same bound and hold exception cover it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set reset_ports [get_ports {rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $clk_period
set_false_path -hold -from $reset_ports

# The scan inputs reach only the scan data pins, which scan_en = 0 deselects,
# so they carry nothing in operation. The shift mode times them.
# Chains 0 to 14 shift on clk and chain 15 on apb_clk.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock clk 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock apb_clk 0 [get_ports {scan_in[15]}]
set_false_path -from $scan_inputs

# apb crossing
set core_registers [all_registers -clock clk]
set bridge_registers [all_registers -clock apb_clk]

# Request, acknowledge and both reset states cross through two-flop
# synchronizers, and the held address, data and read data are stable two
# receiving cycles before they are used. One clk period bounds every path
# between the domains, which keeps the data ahead of its qualifier and leaves
# the first synchronizer stage most of a cycle to settle.
set_max_delay -ignore_clock_latency -from $core_registers -to $bridge_registers $clk_period
set_max_delay -ignore_clock_latency -from $bridge_registers -to $core_registers $clk_period

# hold has no meaning between unrelated clocks
set_false_path -hold -from $core_registers -to $bridge_registers
set_false_path -hold -from $bridge_registers -to $core_registers
