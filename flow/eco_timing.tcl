# Timing of the release 1.2.1 ECO in one mode, in a session of its own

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

# The spares that the ECO took: those whose inputs left their island's tie net
set outputs {}
foreach cell [[ord::get_db_block] getInsts] {
    if {![regexp "^$spares(prefix)_(\[0-9\]+)_" [$cell getName] -> island]} {
        continue
    }
    set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getName] eq "$spares(prefix)_${island}_lo"} {
        continue
    }
    set pin [expr {[string match SDFH* [[$cell getMaster] getName]] ? "QN" : "Y"}]
    lappend outputs "[$cell getName]/$pin"
}
if {![llength $outputs]} {
    error "no spare of the ECO in $::env(DB_IN)"
}

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_${mode}_${corner}_hold.txt
    report_checks -path_delay max -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/force_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/force_${mode}_${corner}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/force_${mode}_limits.txt
