# Exceptions between clk and pclk, and on the asynchronous resets

# Every crossing ends on a synchronizer. The bound of one core period keeps the
# bits of a transfer together; hold has no meaning between unrelated clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn assert at any time and are released through their
# synchronizers, so only a bound on the wire from the pin is kept.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
