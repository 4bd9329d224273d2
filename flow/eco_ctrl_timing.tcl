# Timing of the release 1.1 ECO in one mode, in a session of its own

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
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)
set mode $::env(MODE)
set reports $::env(REPORTS)

# The new cells by their names, the flops under the RTL's register names
set outputs {}
foreach cell [[ord::get_db_block] getInsts] {
    set name [$cell getName]
    if {[string match eco_* $name]} {
        lappend outputs "$name/Y"
    }
}
if {![llength $outputs]} {
    error "no cell of the ECO in $::env(DB_IN)"
}
set flops [get_cells {u_apb.check_enable_q* u_check.u_sync_enable.*}]
if {[llength $flops] != 3} {
    error "expected the three flops of the ECO, found [llength $flops]"
}

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_${mode}_${corner}_hold.txt
    report_checks -path_delay max -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/ctrl_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/ctrl_${mode}_${corner}_hold.txt
    report_checks -path_delay min -corner $corner -to [get_pins -of_objects $flops -filter "direction == input"] \
        -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/ctrl_${mode}_${corner}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/ctrl_${mode}_limits.txt
