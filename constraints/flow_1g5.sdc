
# reset bypass
# Through the bypass select the core reset port reaches every register, but
# only in test mode, where clk runs at the shift period of 10 ns. These paths
# take the derivative's bound from its flow constraints in place of one clk
# period, which would leave repair a reset tree that serves no operating path.
# The operating bound to the synchronizers stays, and sign-off times each
# mode with its own constraints.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -through [get_pins u_core_reset/u_core_bypass.u_select/Y] 5000
