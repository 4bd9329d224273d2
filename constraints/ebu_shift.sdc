# Chestnut-EBU scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Shifting, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, so no reset path is
# timed in this mode; the functional mode times them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source constraints/ebu_boundary.sdc

# Budgets count from the registers' mean clock arrival. Before the tree this is
# the plain clock; the flow sets clock_tree_built and reads this file again after it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core side ports, half the shift period
set core_inputs [get_ports {lk_valid lk_data[*] fill_valid fill_slot[*] fill_data[*] fill_checksum[*] out_ready scan_en scan_mode rst_n}]
set core_outputs [get_ports {lk_ready fill_ready out_valid out_data[*] out_tag[*] out_beat[*] out_error}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB side ports and chain 15, half the shift period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

source constraints/ebu_crossings.sdc
