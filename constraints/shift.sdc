# times in ps, loads in fF

# core clock, at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 250 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 250 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# test mode: the reset ports bypass their synchronizers, scan_en is live
set_case_analysis 1 [get_ports test_mode]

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

# core domain ports, chains 0 to 14
set core_inputs [get_ports {
    rst_n chan_tvalid chan_tdata[*] chan_tdest[*] chan_tlast sched_valid sched_data[*] wgt_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
    chan_tready sched_ready wgt_tvalid wgt_tdata[*] wgt_tdest[*] wgt_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb domain ports, chain 15
set bridge_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] scan_in[15]}]
set bridge_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$bridge -max 4000 $bridge_inputs
set_input_delay {*}$bridge -min 0 $bridge_inputs
set_output_delay {*}$bridge -max 4000 $bridge_outputs
set_output_delay {*}$bridge -min 0 $bridge_outputs

# The tester drives both shift clocks in phase from one cycle. scan_en
# reaches both domains and is timed against clk alone, because the apb_clk
# tree is the shorter one, so its registers see the later clk arrival as
# the harder setup and the easier hold.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# apb crossing
set core_registers [all_registers -clock clk]
set bridge_registers [all_registers -clock apb_clk]

# The domains stay asynchronous in test, so capture cycles keep the bound of
# the operating mode, one clk period of operation (CLK_PERIOD_PS, a setting
# of the configuration).
set clk_period $::env(CLK_PERIOD_PS)

# Request, acknowledge and both reset states cross through two-flop
# synchronizers, and the held address, data and read data are stable two
# receiving cycles before they are used.
set_max_delay -ignore_clock_latency -from $core_registers -to $bridge_registers $clk_period
set_max_delay -ignore_clock_latency -from $bridge_registers -to $core_registers $clk_period

# hold has no meaning between unrelated clocks
set_false_path -hold -from $core_registers -to $bridge_registers
set_false_path -hold -from $bridge_registers -to $core_registers

# With the bypass on, apb_rst_n reaches the core only at the first stage of
# the bridge's reset synchronizer, which samples it asynchronously as in
# operation, so that path has no hold check.
set_false_path -hold -from [get_ports apb_rst_n] -to $core_registers
