# Exceptions between clk and pclk, and on the asynchronous resets

# Every crossing ends on a synchronizer. The bound of one core period keeps
# each synchronizer's input wire short; hold has no meaning between
# unrelated clocks.
set_max_delay $::env(CLK_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $::env(CLK_PERIOD) -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The error log's snapshot is launched at the core edge that raises the
# request, and the APB side takes it no earlier than two pclk edges after its
# first synchronizer stage can see the request. One pclk period as the bound
# leaves half of that in hand, at either grade.
# The one-lane block holds the units under u_ebu.
set snapshot [get_cells -quiet {u_errlog.snap_* u_ebu.u_errlog.snap_*}]
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency \
    -from $snapshot -to [get_clocks pclk]

# rst_n and presetn assert at any time and are released through their
# synchronizers, so only a bound on the wire from the pin is kept.
set_max_delay $::env(CLK_PERIOD) -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
