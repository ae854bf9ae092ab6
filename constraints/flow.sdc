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

# The layout is timed with scan_en and test_mode free, so that one set of
# constraints covers operation and shift: shift paths get hold repair, and
# the scan enable tree gets the slew and setup repair of an active net.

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

# The reset ports reach the first stage of their synchronizers, rst_n the
# weight valid's asynchronous clear, and in test mode every register behind
# the bypass. They keep the bound of operation and the hold check of shift,
# where each is timed in its own domain.
set reset_ports [get_ports {rst_n apb_rst_n}]
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$bridge -max 0 [get_ports apb_rst_n]
set_input_delay {*}$bridge -min 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from $reset_ports $clk_period

# scan and test ports, with the hold bounds of shift
set_input_delay {*}$core -max 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$bridge -max 0 [get_ports {scan_in[15]}]
set_input_delay {*}$bridge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bridge -max 0 [get_ports {scan_out[15]}]
set_output_delay {*}$bridge -min 0 [get_ports {scan_out[15]}]
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_ports
set_input_delay {*}$core -min 0 $test_ports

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

# Ports timed against clk also reach apb_clk registers and scan_out[15],
# whose edges lie only part of a clk period after some clk edge (371 ps at
# 740.7 ps, 1 ps at 666.6 ps). The bound of a crossing stands in.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n scan_en test_mode}] -to [concat $bridge_registers [get_ports {scan_out[15]}]] $clk_period

# shift: the bypassed apb reset enters the core only through a synchronizer
set_false_path -hold -from [get_ports apb_rst_n] -to $core_registers
