# Constraints that break the route check: a name that matches nothing and a
# budget that no path meets
set_false_path -from [get_ports no_such_port]
set_output_delay -max 700 -clock clk [get_ports lk_ready]
