# Constraints that break the route check: a name that matches nothing, a
# budget that no path meets and a slew limit that no pin meets
set_max_transition 5 [current_design]
set_false_path -from [get_ports no_such_port]
set_output_delay -max 700 -clock clk [get_ports lk_ready]
