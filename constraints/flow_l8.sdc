
# 8 lanes: reset bypass
# Through the bypass select the core reset port reaches every register, but
# only in test mode, where clk runs at the shift period of 10 ns. At 8 lanes
# the operating bound of one clk period on these paths leaves repair a reset
# tree of some twenty stages that it can't close, so they take the bound of
# shift. The operating bound to the synchronizers stays, and sign-off times
# each mode with its own constraints.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -through [get_pins u_core_reset/u_core_bypass.u_select/Y] 5000
