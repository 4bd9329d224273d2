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
# branches of the tree scale alike from the fast corner to the slow one. The
# tree builder sizes the gates, and picks any class that it may use, so the
# others are barred while it runs.
set_dont_use {ICGx*_ASAP7_75t_R ICGx*_ASAP7_75t_SL}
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
# Moves a gate's clock pin up the tree by the given levels. The nets that
# it leaves and joins are noted for the clean-up below.
set tree_left {}
set tree_joined {}
proc move_up {gate levels} {
    global tree_left tree_joined
    set gate_clock [$gate findITerm CLK]
    for {set level 0} {$level < $levels} {incr level} {
        set buffer [driver_of [$gate_clock getNet]]
        if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
            break
        }
        set upper [[$buffer findITerm A] getNet]
        dict set tree_left [[$gate_clock getNet] getName] 1
        dict set tree_joined [$upper getName] 1
        $gate_clock disconnect
        $gate_clock connect $upper
    }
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
    move_up $gate $cts(macro_lead_levels)
}

# The fill skid entries capture the fill port straight from its pins, whose
# minimum input delay of 0 counts from the mean arrival. Their gates are
# moved up the tree too, so that the entries are clocked ahead of the mean
# and the port's hold needs less padding there.
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set lead_gates {}
foreach inst [$block getInsts] {
    if {[matches_any $cts(lead_gates) [$inst getName]]} {
        lappend lead_gates $inst [[$inst findITerm CLK] getNet]
        move_up $inst $cts(lead_levels)
    }
}

# The port register skew limit bounds the lead. A gate whose registers come
# more than cts(lead_bound) ahead of the mean arrival at the slow corner goes
# back to its own net.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[registers_below [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}
proc late_arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $::env(SDC)
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    # Spare flops are tied off and have no clock
    set arrival [late_arrival $inst]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set mean [expr {$total / $count}]
set handle [open $::env(REPORTS)/cts_lead.txt w]
puts $handle [format "mean late clock arrival at the slow corner: %.1f ps over %d registers" $mean $count]
foreach {gate own} $lead_gates {
    set earliest [tcl::mathfunc::min {*}[lmap inst [registers_below [[$gate findITerm GCLK] getNet]] {late_arrival $inst}]]
    set lead [expr {$mean - $earliest}]
    if {$lead > $cts(lead_bound)} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $own
        puts $handle [format "%s: earliest register %+.1f ps from the mean, back on %s" [$gate getName] [expr {-$lead}] [$own getName]]
    } else {
        puts $handle [format "%s: earliest register %+.1f ps from the mean" [$gate getName] [expr {-$lead}]]
    }
}

# The tree builder balances gated branches against free ones only coarsely,
# and with LVT gates a gated branch can end late. A level up the tree is
# 50 ps or more at the slow corner, too much for a branch that is 5 to 10 ps
# late, so a gate whose registers come more than cts(late_bound) after the
# mean is sped up in place: first the gate goes to SLVT, and if that is not
# enough, the buffers below it too.
proc branch_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found $inst {*}[branch_cells [$output getNet]]
        }
    }
    return $found
}
proc to_slvt {cells} {
    foreach cell $cells {
        set faster [regsub {_ASAP7_75t_(L|R)$} [[$cell getMaster] getName] _ASAP7_75t_SL]
        $cell swapMaster [[ord::get_db] findMaster $faster]
    }
}
proc latest_after {gate mean} {
    set arrivals [lmap register [registers_below [[$gate findITerm GCLK] getNet]] {late_arrival $register}]
    list [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
}
set late_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || ![llength [registers_below [[$inst findITerm GCLK] getNet]]]} {
        continue
    }
    set late [lindex [latest_after $inst $mean] 1]
    if {$late > $cts(late_bound)} {
        lappend late_gates $inst $late
        to_slvt [list $inst]
    }
}
estimate_parasitics -placement
foreach {gate late} $late_gates {
    lassign [latest_after $gate $mean] earliest latest
    set step "gate"
    if {$latest > $cts(late_bound)} {
        to_slvt [branch_cells [[$gate findITerm GCLK] getNet]]
        estimate_parasitics -placement
        lassign [latest_after $gate $mean] earliest latest
        set step "gate and branch"
    }
    puts $handle [format "%s: latest register %+.1f ps from the mean, %+.1f to %+.1f with the %s in SLVT" \
                      [$gate getName] $late $earliest $latest $step]
}
close $handle

# A buffer left with no load is taken out, and a small one that now drives
# more gates gets the largest size of the tree's list
set small_buffers [lrange $cts(buffers) 0 1]
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {[dict exists $tree_left [$net getName]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    } elseif {[dict exists $tree_joined [$net getName]] && [[$inst getMaster] getName] in $small_buffers} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $cts(buffers) end]]
    }
}

# Clock buffers off the dead ends of the rails. Beside a macro's halo the
# core straps stop, so between the halo and the first strap a row's rails
# are fed from one side only. At 667 ps two large clock buffers at such an
# end raised VSS by 18.6 mV (2.65%) on release 1.4's layout, while 99% of
# the pins saw under 7.5 mV. A clock buffer that lies in such a dead end
# moves just past the first strap.
set halo [expr {round($floorplan(macro_halo) * [$block getDbUnitsPerMicron])}]
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                continue
            }
            lappend straps [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}

# The first strap of each supply beyond a halo's side, over a cell's row
proc first_straps {straps box right left} {
    set east [dict create]
    set west [dict create]
    foreach strap $straps {
        lassign $strap net strap_left strap_bottom strap_right strap_top
        if {$strap_bottom > [$box yMin] || $strap_top < [$box yMax]} {
            continue
        }
        if {$strap_left >= $right && (![dict exists $east $net] || $strap_left < [lindex [dict get $east $net] 0])} {
            dict set east $net [list $strap_left $strap_right]
        }
        if {$strap_right <= $left && (![dict exists $west $net] || $strap_right > [lindex [dict get $west $net] 1])} {
            dict set west $net [list $strap_left $strap_right]
        }
    }
    return [list $east $west]
}

# A strap pitch and a half bounds the search
set near [expr {round(1.5 * [dict get $pdn(strap_m5) pitch] * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach edge $halos {
        lassign $edge left bottom right top
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        if {[$box xMin] >= $right + $near || [$box xMax] <= $left - $near} {
            continue
        }
        lassign [first_straps $straps $box $right $left] east west
        if {[$box xMin] >= $right && [dict size $east] == 2} {
            set beyond [tcl::mathfunc::max {*}[lmap {net span} $east {lindex $span 1}]]
            if {[$box xMin] < $beyond} {
                $inst setLocation $beyond $y
                incr moved
            }
        } elseif {[$box xMax] <= $left && [dict size $west] == 2} {
            set beyond [tcl::mathfunc::min {*}[lmap {net span} $west {lindex $span 0}]]
            if {[$box xMax] > $beyond} {
                $inst setLocation [expr {$beyond - $width}] $y
                incr moved
            }
        }
    }
}
puts "clock buffers moved off the rails' dead ends: $moved"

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
# Setup repair to the cells' own slew limit, then slew repair, as in placement
set_max_transition 320 [current_design]
repair_timing -setup -setup_margin $setup_margin
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair(slew_margin)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
