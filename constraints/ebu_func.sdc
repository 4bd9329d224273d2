# Chestnut-EBU functional mode (times in ps, loads in fF)

# Clocks. The core period follows the speed grade (CLK_PERIOD: 709 or 667 ps).
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Scan off: the shift paths and the reset bypass belong to the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ebu_boundary.sdc

# Budgets count from the registers' mean clock arrival. Before the tree this is
# the plain clock; the flow sets clock_tree_built and reads this file again after it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Lookup port
set_input_delay {*}$core -max 461 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$core -max 461 [get_ports lk_ready]
set_output_delay {*}$core -min 0 [get_ports lk_ready]

# Fill port
set_input_delay {*}$core -max 320 [get_ports {fill_valid fill_slot[*] fill_data[*] fill_checksum[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_slot[*] fill_data[*] fill_checksum[*]}]
set_output_delay {*}$core -max 320 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Output port
set_input_delay {*}$core -max 250 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 250 [get_ports {out_valid out_data[*] out_tag[*] out_beat[*] out_error}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_tag[*] out_beat[*] out_error}]

# APB
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports, at half the period of the clock of their chain
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Chain 15 holds the pclk flops
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets assert at any time and are bounded by their own maximum delay, which
# ignores the tree, so they count from the clock ports and not from the mean
# arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

source constraints/ebu_crossings.sdc
