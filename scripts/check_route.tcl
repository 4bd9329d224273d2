# Holds a routed database to the flow's gates: routing, constraints, macros, supplies and slack

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set mode $::env(MODE)
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# A case that damages the layout, for the check's own failing test
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# Router violations, as the router's own report of the last route gives them
set drc_report $::env(DRC_REPORT)
if {![file exists $drc_report]} {
    verdict 0 "router violations: no report at $drc_report"
} else {
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    verdict [expr {$violations == 0}] "$violations router violations"
}

# Unrouted nets: signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

# Macros: placed and fixed, inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name ([$inst getPlacementStatus])"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name (outside the die)"
    } elseif {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend illegal "$name (off the grid)"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend illegal "$name (over $other)"
        }
    }
    lappend boxes $name $box
}
verdict [expr {[llength $boxes] > 0 && [llength $illegal] == 0}] "[expr {[llength $boxes] / 2}] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# Supplies: every supply pin on a net of its kind
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected supply pins [lrange $unconnected 0 4]"

# Timing on extracted wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing

# Constraints, read as sign-off reads them, after extraction, every line
# matching something
set clock_tree_built 1
set messages ""
with_output_to_variable messages {
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
}
puts -nonewline $messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
verdict [expr {$unmatched == 0}] "$mode constraints: $unmatched lines that match nothing"

# Slew, capacitance and fanout at both corners, against the SDC's and the
# cells' limits
set report ""
with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violators [regexp -all -line {\(VIOLATED\)\s*$} $report]
verdict [expr {$violators == 0}] "$mode: $violators slew, capacitance and fanout violations"
if {$violators} {
    puts [join [lrange [split [string trim $report] \n] 0 12] \n]
}

# Slew against what the repairs aim at, the SDC's limit less their margin.
# Sign-off's extraction read up to 14.8% more slew than this one near the
# limit, so a pin between the two would pass the SDC's limit here and fail
# at sign-off.
source flow/settings.tcl
set_max_transition $recover(max_slew) [current_design]
set report ""
with_output_to_variable report {
    report_check_types -max_slew -violators
}
set violators [regexp -all -line {\(VIOLATED\)\s*$} $report]
verdict [expr {$violators == 0}] "$mode: $violators pins over the repairs' slew aim of $recover(max_slew) ps"
if {$violators} {
    puts [join [lrange [split [string trim $report] \n] 0 12] \n]
}

# Unconstrained endpoints. An input that drives nothing (reserved bits) is
# an endpoint to the timer but ends no path, so it is only listed.
set report ""
with_output_to_variable report {
    check_setup -unconstrained_endpoints -verbose
}
set endpoints {}
set unread {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        lappend unread $name
    } else {
        lappend endpoints $name
    }
}
if {![regexp {There are (\d+) unconstrained endpoints} $report -> counted]} {
    set counted 0
}
verdict [expr {[llength $endpoints] == 0 && $counted == [llength $endpoints] + [llength $unread]}] \
    "$mode: [llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"
if {[llength $unread]} {
    puts "NOTE $mode: [llength $unread] unread inputs are endpoints without a path: $unread"
}

# Negative slack must stand in the pending list. A row there names one item
# as sign-off reads it, NAME:CHECK or NAME:CHECK:ITEM, with * only in NAME
# and ITEM, and gives its figure and cause. Any other row is one that this
# gate cannot read, so it fails.
proc star_pattern {text} {
    string map {\\ \\\\ ? \\? [ \\[ ] \\]} $text
}
set pending {}
if {[file exists $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^([^\s:]+):([^\s:*]+)(?::(\S+))?\s+\S} $line -> name check item]} {
            lappend pending [list [star_pattern $name] $check [star_pattern $item]]
        } else {
            verdict 0 "pending list line $number is not NAME:CHECK or NAME:CHECK:ITEM with a reason: [string range [string trim $line] 0 60]"
        }
    }
    close $handle
} else {
    puts "NOTE no pending list at $::env(PENDING), so no miss is listed"
}
# Items are named as sign-off's slack check names them, with its corners
foreach {side corner signoff_corner} {max slow SS min fast FF} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set report ""
    with_output_to_variable report {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format slack_only
    }
    set slacks [regexp -all -inline -line {^\S.*?\s(-?\d+\.\d+)\s*$} $report]
    if {![llength $slacks]} {
        verdict 0 "$mode $kind slack at $corner: no slack in the report"
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
    set item "$kind/$mode/$signoff_corner"
    set listed 0
    foreach row $pending {
        lassign $row name check pattern
        if {[string match $name $design] && $check eq "slack" && ($pattern eq "" || [string match $pattern $item])} {
            set listed 1
        }
    }
    set text [format "%s %s slack at %s %.1f ps" $mode $kind $corner $slack]
    if {$slack < 0 && $listed} {
        puts "PENDING $text, listed as $design:slack:$item"
    } else {
        verdict [expr {$slack >= 0}] $text
    }
}

puts [expr {$failures ? "check_route: $failures FAILED" : "check_route: all passed"}]
exit [expr {$failures ? 1 : 0}]
