# Slack of every endpoint, on the router's extraction or on sign-off's SPEF of one corner

source flow/settings.tcl

proc give_up {text} {
    puts "FAIL $text"
    puts "SLACK COMPARE FAIL"
    exit 1
}

foreach name {CORNER SLOW_LIBS FAST_LIBS SDC TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach name {SPEF DB_IN DEF} {
    set option($name) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set spef $option(SPEF)
if {($option(DB_IN) eq "") == ($option(DEF) eq "")} {
    give_up "give either DB_IN or DEF"
}
set layout [expr {$option(DEF) eq "" ? $option(DB_IN) : $option(DEF)}]
set lefs {}
if {$option(DEF) ne ""} {
    foreach name {TECH_LEF CELL_LEFS MACRO_LEFS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up "no $name given to read the DEF with"
        }
        lappend lefs {*}$::env($name)
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    give_up "corner $corner is neither slow nor fast"
}
foreach path [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $lefs $layout $::env(SDC) $spef] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

# The router's view is set up as the recovery sets up its timer, with both
# corners, because the mean clock arrival that the port budgets count from
# picks its reference register over every corner defined. Sign-off's view has
# the one corner of its SPEF, as sign-off's own session has.
if {$spef eq ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    define_corners $corner
    foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
        read_liberty -corner $corner $lib
    }
}
# OpenROAD reads the DEF, as sign-off does, because the layout tool writes
# its database in a newer schema
if {$option(DEF) eq ""} {
    read_db $layout
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $layout
}

# Parasitics, then the constraints
if {$spef eq ""} {
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    foreach {layer ohms} $route(cut_ohms) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing
    set parasitics extracted
} else {
    read_spef $spef
    set parasitics "SPEF $spef"
}
set clock_tree_built 1
read_sdc $::env(SDC)

# The timer keeps the reduced nets of the first arrival that the constraints
# ask for, before any later load. Sign-off reads its SPEF again after the
# constraints for that reason, and so does this session.
if {$spef ne ""} {
    read_spef $spef
}
set_cmd_units -time ps -capacitance fF -distance um
set block [ord::get_db_block]

# Routed nets without parasitics. A SPEF that leaves one out is not of this
# layout, or is damaged.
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
set listed 0
set bare_nets {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver_name]} {
        continue
    }
    incr listed
    set driver_name [string map {\\ ""} $driver_name]
    set term [expr {[string first / $driver_name] < 0 ? [$block findBTerm $driver_name] : [$block findITerm $driver_name]}]
    if {$term eq "NULL"} {
        give_up "the layout has no pin $driver_name"
    }
    set db_net [$term getNet]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL" && [$db_net getSigType] ni {POWER GROUND}} {
        lappend bare_nets [$db_net getName]
    }
}
if {$listed != $unannotated_count} {
    give_up "read $listed unannotated drivers of $unannotated_count"
}
if {[llength $bare_nets]} {
    give_up "[llength $bare_nets] routed nets without parasitics in $parasitics, the first [lindex $bare_nets 0]"
}

# Worst path of every endpoint: setup at the slow corner, hold at the fast
# one. An end that a maximum delay bounds as well keeps both paths, told
# apart by the last column.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set rows {}
foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
        give_up "slack '$slack' of [get_full_name [$end pin]] is not a time"
    }
    lappend rows [list $check [$end check_role] [[$end pin] is_top_level_port] [$end is_path_delay] \
        [format %.3f [expr {$slack * 1e12}]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
if {![llength $rows]} {
    give_up "no endpoint timed in $layout"
}

set handle [open $::env(TABLE) w]
puts $handle [join {check role port max_delay slack_ps endpoint startpoint} \t]
puts $handle "# Generated by scripts/slack_compare.tcl from $layout, corner $corner, parasitics $parasitics"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
puts [format "corner %s, %s: %d endpoints timed, %d drivers unannotated on unrouted nets, table %s" \
    $corner $parasitics [llength $rows] $unannotated_count $::env(TABLE)]
puts "SLACK COMPARE PASS"
