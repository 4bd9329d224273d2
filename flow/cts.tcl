# Clock tree, then setup and hold repair at the slow and fast corners

source flow/settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)

# Clock gates in the clock buffers' Vt class, LVT, so that gated and free
# branches of the tree scale alike from the fast corner to the slow one
set clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(ICGx\w+)_ASAP7_75t_(R|SL)$} [$master getName] -> cell]} {
        $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

# Tree from the clock pins on the south edge
estimate_parasitics -placement
clock_tree_synthesis -max_slew $cts(max_slew) -max_skew $cts(max_skew) -buf_list $cts(buffers)

# Each SRAM is clocked through its own clock gate. The tree balances the
# macro pins with the registers, but the read data and the hold into the
# macros both gain from an earlier macro clock, so each gate's clock pin is
# moved up the tree by a level or more.
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $cts(macro_clock_pin)]
    set gate [driver_of [$clock_pin getNet]]
    while {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]] && [$gate findITerm A] ne "NULL"} {
        set gate [driver_of [[$gate findITerm A] getNet]]
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked through its own clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    for {set level 0} {$level < $cts(macro_lead_levels)} {incr level} {
        set buffer [driver_of [$gate_clock getNet]]
        if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
            break
        }
        set upper [[$buffer findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper
    }
}

# Repair may not change the gates once the tree is built on their delays
foreach inst $clock_gates {
    $inst setDoNotTouch 1
}
detailed_placement

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again once its wires are estimated
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $::env(SDC)
source flow/scan_order.tcl

set reports $::env(REPORTS)
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.txt

# Slew and load on the tree's wires, with the margin of every repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup, then hold at both corners
set setup_margin $cts(setup_margin)
repair_timing -setup -setup_margin $setup_margin
# Hold from the input ports is left to the routed stages, where the port
# registers' clock arrivals are final. Repaired here, the lookup inputs took a
# hold buffer more than the routed tree needs, at 30 ps of slow-corner setup.
set_false_path -hold -from [all_inputs]
source flow/hold_repair.tcl
detailed_placement
check_placement

global_connect

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_tns -min -digits 1 >> $reports/cts_wns.txt
set handle [open $reports/cts_wns.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/cts_hold_paths.txt
report_clock_latency -digits 1 >> $reports/cts_latency.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt

write_db $::env(DB_OUT)
