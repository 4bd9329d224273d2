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

source flow/slvt_registers.tcl

# Slew, load and fanout. The scan enable reaches every flop, and the repair
# leaves a net under case analysis alone, so the constant is lifted while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# Setup repair works to the cells' own 320 ps, and the slew repair after it
# takes the nets that it left over the design's 227 ps. Held to 227 ps, the
# setup repair may not take out or shrink a buffer that a slew near the
# limit needs, and release 1.3 kept some 1,800 more buffers at this stage.
estimate_parasitics -placement
set_max_transition 320 [current_design]
repair_timing -setup
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
