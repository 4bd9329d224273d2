# Slew at every pin of every signal and clock net, on the router's extraction or a SPEF, and the two compared

source flow/settings.tcl

proc give_up {text} {
    puts "FAIL $text"
    puts "SLEW COMPARE FAIL"
    exit 1
}

foreach name {CORNER LIBS DB_IN SDC TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach name {SPEF ROUTER_TABLE SUMMARY} {
    set option($name) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {$option(ROUTER_TABLE) ne "" && $option(SPEF) eq ""} {
    give_up "ROUTER_TABLE given without a SPEF to compare it with"
}
foreach path [concat $::env(LIBS) $::env(DB_IN) $::env(SDC) $option(SPEF) $option(ROUTER_TABLE)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

# Net classes by routed wire in um, and the router's slew in ps above which
# a pin counts as near the limit
set long_um 100.0
set short_um 20.0
set near_ps 150.0

# Timer on the router's extraction, as the ECO round sets it up, or on the SPEF
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(DB_IN)
set_cmd_units -time ps -capacitance fF -distance um
if {$option(SPEF) ne ""} {
    read_spef $option(SPEF)
    set parasitics "SPEF $option(SPEF)"
} else {
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    foreach {layer ohms} $route(cut_ohms) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing
    set parasitics "extracted"
}
set clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drivers without parasitics. A SPEF of another layout annotates nets in
# part, and such a net's slews mean nothing.
set report ""
with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial_count]} {
    give_up "no annotation counts in the timer's report"
}
if {$partial_count > 0} {
    give_up "$partial_count drivers partially annotated by $parasitics, so it is not of this layout"
}
set unannotated [dict create]
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
        dict set unannotated [string map {\\ ""} $pin_name] 1
    }
}
if {[dict size $unannotated] != $unannotated_count} {
    give_up "read [dict size $unannotated] unannotated drivers of $unannotated_count"
}

# Every pin of every net with a driver and a load
proc slew_of {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

set rows {}
set untimed 0
set skipped_nets 0
foreach net [get_nets *] {
    set net_name [get_full_name $net]
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL"} {
        give_up "the layout has no net $net_name"
    }
    if {[$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver_pins [get_pins -quiet -of $net -filter "direction==output"]
    set driver_ports [get_ports -quiet -of $net -filter "direction==input"]
    set load_pins [get_pins -quiet -of $net -filter "direction==input"]
    set load_ports [get_ports -quiet -of $net -filter "direction==output"]
    set fanout [expr {[llength $load_pins] + [llength $load_ports]}]
    if {[llength $driver_pins] + [llength $driver_ports] != 1 || $fanout == 0} {
        incr skipped_nets
        continue
    }
    if {[llength $driver_pins]} {
        set driver [lindex $driver_pins 0]
        set driver_cell [get_property [get_property $driver instance] ref_name]
        set driver_name [get_full_name $driver]
        set is_clock [expr {[$db_net getSigType] eq "CLOCK" || [llength [get_property $driver clocks]] > 0}]
    } else {
        set driver [lindex $driver_ports 0]
        set driver_cell port
        set driver_name [get_full_name $driver]
        set is_clock [expr {[$db_net getSigType] eq "CLOCK" || [llength [get_property $driver clocks]] > 0}]
    }
    set wire_um [expr {[$db_net getWire] eq "NULL" ? 0.0 : [[$db_net getWire] getLength] / double($dbu)}]
    set annotated [expr {![dict exists $unannotated $driver_name]}]
    if {$is_clock} {
        set net_class clock
    } elseif {$wire_um >= $long_um} {
        set net_class long
    } elseif {$wire_um >= $short_um} {
        set net_class medium
    } else {
        set net_class short
    }

    foreach {role members} [list driver $driver load $load_pins port $load_ports] {
        foreach pin $members {
            set slew [slew_of $pin]
            if {$slew eq ""} {
                incr untimed
                continue
            }
            set pin_class $net_class
            if {$role eq "driver"} {
                set pin_class [expr {$is_clock ? "clock" : "driver"}]
            } elseif {$role eq "load" && !$is_clock} {
                set inst [$block findInst [get_full_name [get_property $pin instance]]]
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                    set pin_class sram
                }
            }
            lappend rows [list [get_full_name $pin] $role $pin_class $net_name $driver_cell \
                [format %.1f $wire_um] $fanout $annotated [format %.2f $slew]]
        }
    }
}
if {![llength $rows]} {
    give_up "no pin timed in $::env(DB_IN)"
}

set handle [open $::env(TABLE) w]
puts $handle [join {pin role class net driver_cell wire_um fanout annotated slew_ps} \t]
puts $handle "# Generated by scripts/slew_compare.tcl from $::env(DB_IN), corner $corner, parasitics $parasitics"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
puts [format "corner %s, %s: %d pins timed, %d untimed, %d nets without one driver or a load, %d drivers unannotated, table %s" \
    $corner $parasitics [llength $rows] $untimed $skipped_nets $unannotated_count $::env(TABLE)]

if {$option(ROUTER_TABLE) eq ""} {
    puts "SLEW COMPARE PASS"
    exit 0
}

# The router's table, pin by pin
set handle [open $option(ROUTER_TABLE)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne [join {pin role class net driver_cell wire_um fanout annotated slew_ps} \t]} {
    give_up "$option(ROUTER_TABLE): not a table of this script"
}
if {![regexp {corner (\S+), parasitics extracted$} [lindex $lines 1] -> router_corner] || $router_corner ne $corner} {
    give_up "$option(ROUTER_TABLE): not of the router's extraction at corner $corner"
}
set router [dict create]
foreach text [lrange $lines 2 end] {
    set fields [split $text \t]
    if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 8]]} {
        give_up "$option(ROUTER_TABLE): unreadable line '$text'"
    }
    dict set router [lindex $fields 0] [list [lindex $fields 7] [lindex $fields 8]]
}

# Differences, sign-off's SPEF minus the router, by class. Pins without
# slew on the router's side (constants) are counted apart.
set classes {sram long medium short driver clock}
foreach class $classes {
    set all($class) {}
    set near($class) {}
}
set missing {}
set not_annotated 0
set constant 0
set compared 0
foreach row $rows {
    lassign $row pin role class net driver_cell wire_um fanout annotated slew
    if {![dict exists $router $pin]} {
        lappend missing $pin
        continue
    }
    lassign [dict get $router $pin] router_annotated router_slew
    dict unset router $pin
    if {!$annotated || !$router_annotated} {
        incr not_annotated
        continue
    }
    if {$router_slew < 1.0} {
        incr constant
        continue
    }
    incr compared
    set difference [expr {$slew - $router_slew}]
    set percent [expr {100.0 * $difference / $router_slew}]
    set entry [list $percent $difference $router_slew $slew $pin $net $driver_cell $wire_um $fanout]
    lappend all($class) $entry
    if {$router_slew >= $near_ps} {
        lappend near($class) $entry
    }
}
if {[llength $missing]} {
    give_up "[llength $missing] pins not in $option(ROUTER_TABLE), the first [lindex $missing 0]"
}
if {[dict size $router]} {
    give_up "[dict size $router] pins of $option(ROUTER_TABLE) not timed here, the first [lindex [dict keys $router] 0]"
}
if {$not_annotated} {
    give_up "$not_annotated pins on nets that one side left without parasitics"
}
if {$compared == 0} {
    give_up "no pin compared"
}

# Spread of a column: count, least, median, 95th percentile, most
proc spread {entries column} {
    if {![llength $entries]} {
        return [list 0 - - - -]
    }
    set values [lsort -real [lmap entry $entries {lindex $entry $column}]]
    set last [expr {[llength $values] - 1}]
    return [list [llength $values] [format %+.1f [lindex $values 0]] [format %+.1f [lindex $values [expr {$last / 2}]]] \
        [format %+.1f [lindex $values [expr {int(0.95 * $last)}]]] [format %+.1f [lindex $values end]]]
}

set out [list "Slew, sign-off's SPEF minus the router's extraction, corner $corner" \
    "layout $::env(DB_IN)" "SPEF $option(SPEF)" \
    [format "%d pins compared, %d constant" $compared $constant] \
    "classes: sram (SRAM inputs), long (wire >= $long_um um), medium, short (< $short_um um), driver (outputs), clock" \
    "near: the router's slew >= $near_ps ps; margin: the share of the limit that covers the largest relative difference near it" \
    ""]
set line "%-7s %-6s %7s %8s %8s %8s %8s   %8s %8s %8s %8s"
lappend out [format $line class pins count "min ps" "med ps" "p95 ps" "max ps" "min %" "med %" "p95 %" "max %"]
foreach class $classes {
    foreach {set label} {all all near near} {
        set entries [set ${set}($class)]
        lassign [spread $entries 1] count low middle high top
        lassign [spread $entries 0] - low_percent middle_percent high_percent top_percent
        lappend out [format $line $class $label $count $low $middle $high $top $low_percent $middle_percent $high_percent $top_percent]
    }
}
lappend out ""
lappend out [format "%-7s %8s %10s %10s" class "near" "max %" "margin %"]
foreach class $classes {
    if {![llength $near($class)]} {
        lappend out [format "%-7s %8d %10s %10s" $class 0 - -]
        continue
    }
    set top [lindex [lsort -real -index 0 $near($class)] end 0]
    set margin [expr {$top > 0 ? 100.0 * $top / (100.0 + $top) : 0.0}]
    lappend out [format "%-7s %8d %+10.1f %10.1f" $class [llength $near($class)] $top $margin]
}
lappend out ""
lappend out "Worst pins near the limit by relative difference"
set worst_line "%-7s %7s %7s %7s %7s  %-44s %-22s %7s %4s  %s"
lappend out [format $worst_line class "%" "ps" router signoff pin driver_cell wire_um fan net]
foreach class $classes {
    foreach entry [lrange [lsort -real -decreasing -index 0 $near($class)] 0 4] {
        lassign $entry percent difference router_slew slew pin net driver_cell wire_um fanout
        lappend out [format $worst_line $class [format %+.1f $percent] [format %+.1f $difference] \
            [format %.1f $router_slew] [format %.1f $slew] $pin $driver_cell $wire_um $fanout $net]
    }
}
puts [join $out \n]
if {$option(SUMMARY) ne ""} {
    set handle [open $option(SUMMARY) w]
    puts $handle "# Generated by scripts/slew_compare.tcl"
    puts $handle [join $out \n]
    close $handle
}
puts "SLEW COMPARE PASS"
