# Global and detailed routing on M2 to M7, fill, and the views of the routed layout

source flow/settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)
set reports $::env(REPORTS)

# Global route, with room kept on the lower layers for pin access
foreach {layers share} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again. The
# constraints are read again once the wires are estimated, so that the port
# budgets count from the mean arrival that these wires give.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_worst_slack -max -digits 1 > $reports/grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/grt_before_repair.txt
global_route -start_incremental
# The scan enable reaches every flop and clock gate, and the repair skips a
# net under case analysis, so the constant is lifted while it runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_margin $route(setup_margin)
# Setup repair to the cells' own slew limit, then slew repair, as in placement
set_max_transition 320 [current_design]
repair_timing -setup -setup_margin $setup_margin
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Hold from the input ports is left to the ECO round, which times the routed
# tree on extracted wires. Repaired here on estimated wires, it left the
# lookup inputs 10 to 15 ps of hold slack at the fast corner where 5 are
# asked, and the slow corner's setup pays for each hold buffer.
set_false_path -hold -from [all_inputs]
source flow/hold_repair.tcl
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_wns.txt
report_tns -digits 1 >> $reports/grt_wns.txt
report_worst_slack -min -digits 1 >> $reports/grt_wns.txt
report_tns -min -digits 1 >> $reports/grt_wns.txt
set handle [open $reports/grt_wns.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/grt_paths.txt
write_db $::env(GRT_DB_OUT)

# Detailed route
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration)

# Fill cells in every gap of the rows
filler_placement $route(fillers)
global_connect
check_placement

# Timing on extracted wires
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing
read_sdc $::env(SDC)
report_worst_slack -max -digits 1 > $reports/route_wns.txt
report_tns -digits 1 >> $reports/route_wns.txt
report_worst_slack -min -digits 1 >> $reports/route_wns.txt
report_tns -min -digits 1 >> $reports/route_wns.txt
set handle [open $reports/route_wns.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
close $handle
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_wire_length -summary > $reports/route_wire.txt
report_design_area > $reports/route_area.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $route(physical_cells) $::env(NETLIST_OUT)
