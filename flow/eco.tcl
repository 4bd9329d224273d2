# ECO round on the routed database: repair what extraction shows, then route the changed nets again

source flow/settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)
set reports $::env(REPORTS)

# The constraints are read after extraction, as sign-off reads them, so that
# the port budgets count from the mean arrival of the routed tree
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt

# Edits between an incremental global route's start and end, so that only
# the nets they touch lose their wires
remove_fillers
global_route -start_incremental
# The scan enable reaches every flop and clock gate, and the repair skips a
# net under case analysis, so the constant is lifted while it runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_margin $eco(setup_margin)
# Setup repair to the cells' own slew limit, then slew repair, as in placement
set_max_transition 320 [current_design]
repair_timing -setup -setup_margin $setup_margin
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_margin $eco(hold_setup_margin)
source flow/hold_repair.tcl
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration)
filler_placement $route(fillers)
global_connect
check_placement

extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $reports/eco_wns.txt
report_tns -digits 1 >> $reports/eco_wns.txt
report_worst_slack -min -digits 1 >> $reports/eco_wns.txt
report_tns -min -digits 1 >> $reports/eco_wns.txt
set handle [open $reports/eco_wns.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
close $handle
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_design_area > $reports/eco_area.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $route(physical_cells) $::env(NETLIST_OUT)
