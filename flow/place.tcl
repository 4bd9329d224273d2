# Placement repair and legalization, after the global placement and the spare cells

source flow/settings.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)

# Slew, load and fanout. The scan enable reaches every flop, and the repair
# leaves a net under case analysis alone, so the constant is lifted while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect

# Reports
set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
set handle [open $reports/place_wns.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
