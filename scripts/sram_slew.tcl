# Slew at every input pin of the SRAM macros, at one corner

source flow/settings.tcl

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {CORNER LIBS DB_IN SDC TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach name {SPEF MAX_SLEW_PS COMPARE} {
    set option($name) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {$option(MAX_SLEW_PS) ne "" && ![string is double -strict $option(MAX_SLEW_PS)]} {
    give_up "MAX_SLEW_PS is not a number: $option(MAX_SLEW_PS)"
}
foreach path [concat $::env(LIBS) $::env(DB_IN) $::env(SDC) $option(SPEF) $option(COMPARE)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

# Timer setup as in the ECO round, or with a given SPEF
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

# Macros: instances whose master is a block
set macros [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    $inst getName
}]]
if {![llength $macros]} {
    give_up "no instance of a BLOCK master in $::env(DB_IN)"
}

# Liberty as nested lists: {group name arguments body}, {simple name value}
# and {complex name arguments}
proc liberty_parse {path} {
    set handle [open $path]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    set ::liberty_tokens [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
    set ::liberty_next 0
    set statements [liberty_body]
    if {$::liberty_next < [llength $::liberty_tokens]} {
        error "$path: unexpected [lindex $::liberty_tokens $::liberty_next] at token $::liberty_next"
    }
    return $statements
}

proc liberty_token {} {
    set token [lindex $::liberty_tokens $::liberty_next]
    incr ::liberty_next
    return [string trim $token \"]
}

proc liberty_body {} {
    set statements {}
    while {$::liberty_next < [llength $::liberty_tokens]} {
        set name [liberty_token]
        if {$name eq "\}"} {
            return $statements
        }
        if {$name eq ";"} {
            continue
        }
        set mark [liberty_token]
        if {$mark eq ":"} {
            lappend statements [list simple $name [liberty_token]]
            if {[lindex $::liberty_tokens $::liberty_next] eq ";"} {
                incr ::liberty_next
            }
            continue
        }
        if {$mark ne "("} {
            error "liberty: '$name' followed by '$mark'"
        }
        set arguments {}
        while {[set token [liberty_token]] ne ")"} {
            lappend arguments {*}[regexp -all -inline {[^\s,]+} $token]
        }
        if {[lindex $::liberty_tokens $::liberty_next] eq "\{"} {
            incr ::liberty_next
            lappend statements [list group $name $arguments [liberty_body]]
        } else {
            lappend statements [list complex $name $arguments]
        }
    }
    return $statements
}

proc liberty_find {statements kind name} {
    lmap statement $statements {
        if {[lindex $statement 0] ne $kind || [lindex $statement 1] ne $name} {
            continue
        }
        set statement
    }
}

proc liberty_value {statements name} {
    lindex [liberty_find $statements simple $name] 0 2
}

# Axes of a table, from its own index or from its template
proc table_axes {table templates} {
    lassign $table kind name arguments body
    set template [lindex $arguments 0]
    set axes {}
    foreach number {1 2 3} {
        set variable ""
        set index ""
        if {[dict exists $templates $template]} {
            set variable [liberty_value [dict get $templates $template] variable_$number]
            set index [lindex [liberty_find [dict get $templates $template] complex index_$number] 0 2]
        }
        set own [lindex [liberty_find $body complex index_$number] 0 2]
        if {$own ne ""} {
            set index $own
        }
        if {$variable ne "" && $index ne ""} {
            lappend axes $variable $index
        }
    }
    return $axes
}

# Characterized input transition of each input pin of a macro, in ps: the
# last point of the transition axis of every table that times the pin, the
# setup and hold tables for a data pin and the delay and constraint tables
# that name it as related pin for the clock. The smallest of these is the
# point beyond which the timer extrapolates.
proc characterized {path master} {
    set library [lindex [liberty_find [liberty_parse $path] group library] 0 3]
    if {![regexp {^([0-9.]+)\s*(ps|ns)$} [liberty_value $library time_unit] -> scale unit]} {
        error "$path: time_unit [liberty_value $library time_unit] not in ps or ns"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 * $scale : $scale}]
    set templates [dict create]
    foreach template [liberty_find $library group lu_table_template] {
        dict set templates [lindex $template 2 0] [lindex $template 3]
    }
    set cell [lmap group [liberty_find $library group cell] {
        if {[lindex $group 2 0] ne $master} {
            continue
        }
        lindex $group 3
    }]
    if {[llength $cell] != 1} {
        error "$path: no cell $master"
    }
    set pins [concat [liberty_find [lindex $cell 0] group pin] [liberty_find [lindex $cell 0] group bus]]
    set limits [dict create]
    foreach pin $pins {
        set pin_name [lindex $pin 2 0]
        foreach timing [liberty_find [lindex $pin 3] group timing] {
            set related [liberty_value [lindex $timing 3] related_pin]
            foreach table [lindex $timing 3] {
                if {[lindex $table 0] ne "group"} {
                    continue
                }
                foreach {variable index} [table_axes $table $templates] {
                    set last [expr {$scale * [lindex $index end]}]
                    switch -- $variable {
                        constrained_pin_transition {
                            set target $pin_name
                        }
                        related_pin_transition -
                        input_net_transition {
                            set target $related
                        }
                        default {
                            continue
                        }
                    }
                    if {![dict exists $limits $target] || $last < [dict get $limits $target]} {
                        dict set limits $target $last
                    }
                }
            }
        }
    }
    return $limits
}

# Tables of each macro master, from the Liberty file that the timer read it from
set characterized_lines {}
set masters [lsort -unique [lmap macro $macros {[[$block findInst $macro] getMaster] getName}]]
foreach master $masters {
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] != 1} {
        give_up "master $master is in [llength $lib_cell] of the Liberty files read"
    }
    set path [get_property [get_property $lib_cell library] filename]
    if {[catch {characterized $path $master} limits]} {
        give_up "cannot read the tables of $master: $limits"
    }
    set table($master) $limits
    set by_limit [dict create]
    dict for {pin limit} $limits {
        dict lappend by_limit [format %.1f $limit] $pin
    }
    lappend characterized_lines "$master: input transition characterized up to [join [lmap {limit names} $by_limit {
        format "%s ps on %s" $limit [join [lsort $names] {, }]
    }] {; }] ($path)"
}

# Every input pin of every macro
set rows {}
foreach macro $macros {
    set inst [$block findInst $macro]
    set master [[$inst getMaster] getName]
    set bank [expr {[regexp {bank([0-9]+)} $macro -> number] ? $number : "-"}]
    set cell [get_cells -quiet $macro]
    if {[llength $cell] != 1} {
        give_up "the timer has no instance $macro"
    }
    set inputs [get_pins -quiet -of $cell -filter "direction==input"]
    if {![llength $inputs]} {
        give_up "$macro: no input pin"
    }
    foreach pin $inputs {
        set pin_name [get_property $pin lib_pin_name]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            give_up "$macro/$pin_name: no slew (rise '$rise', fall '$fall')"
        }
        set slew [expr {max($rise, $fall)}]
        set base [regsub {\[[0-9]+\]$} $pin_name ""]
        if {![dict exists $table($master) $base]} {
            give_up "$macro/$pin_name: no table of $master times $base"
        }
        set limit [dict get $table($master) $base]

        set net [get_nets -quiet -of $pin]
        if {$net eq ""} {
            give_up "$macro/$pin_name: no net"
        }
        set driver [get_pins -quiet -of $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set driver_inst [get_property $driver instance]
            set driver_row [list [get_full_name $driver_inst] [get_property $driver_inst ref_name] [get_property $driver lib_pin_name]]
        } elseif {[llength [set port [get_ports -quiet -of $net -filter "direction==input"]]] == 1} {
            set driver_row [list [get_full_name $port] port ""]
        } else {
            give_up "$macro/$pin_name: [llength $driver] driving pins on net [get_full_name $net]"
        }
        set fanout [expr {[llength [get_pins -quiet -of $net -filter "direction==input"]] +
            [llength [get_ports -quiet -of $net -filter "direction==output"]]}]

        set wire [[$inst findITerm $pin_name] getNet]
        if {$wire eq "NULL" || [$wire getWire] eq "NULL"} {
            give_up "$macro/$pin_name: net [get_full_name $net] has no routed wire"
        }
        set length [expr {[[$wire getWire] getLength] / double($dbu)}]

        lappend rows [list $macro $master $bank $pin_name [format %.1f $slew] [format %.1f $limit] \
            [expr {$slew > $limit ? "over" : ""}] {*}$driver_row [format %.1f $length] $fanout]
    }
}

# The table, pins in name order within each macro, and the first of the
# slowest pins of each macro marked
set rows [lsort -index 0 [lsort -dictionary -index 3 $rows]]
set worst [dict create]
foreach row $rows {
    lassign $row macro master bank pin_name slew
    if {![dict exists $worst $macro] || $slew > [lindex [dict get $worst $macro] 1]} {
        dict set worst $macro [list $pin_name $slew]
    }
}
set columns {macro master bank pin slew_ps table_ps over_table driver driver_cell driver_pin wire_um fanout worst}
set handle [open $::env(TABLE) w]
puts $handle [join $columns \t]
puts $handle "# Generated by scripts/sram_slew.tcl from $::env(DB_IN), corner $corner, parasitics $parasitics"
foreach row $rows {
    lassign $row macro master bank pin_name
    lappend row [expr {[lindex [dict get $worst $macro] 0] eq $pin_name ? "worst" : ""}]
    puts $handle [join $row \t]
}
close $handle

# Worst pin of each macro
set over [llength [lsearch -all -index 6 -exact $rows over]]
puts [format "corner %s: %d macros, %d input pins, %d over the characterized input transition, table %s" \
    $corner [llength $macros] [llength $rows] $over $::env(TABLE)]
puts [join $characterized_lines \n]
set line "%-34s %4s %-12s %8s %8s  %-16s %-22s %8s %6s"
puts [format $line macro bank pin slew_ps table_ps driver driver_cell wire_um fanout]
foreach row $rows {
    lassign $row macro master bank pin_name slew limit flag driver driver_cell driver_pin length fanout
    if {[lindex [dict get $worst $macro] 0] eq $pin_name} {
        puts [format $line $macro $bank $pin_name $slew $limit $driver $driver_cell $length $fanout]
    }
}

# Limits asked for: a ceiling, and no pin slower than in another run
set failures {}
if {$option(MAX_SLEW_PS) ne ""} {
    foreach row $rows {
        lassign $row macro master bank pin_name slew
        if {$slew > $option(MAX_SLEW_PS)} {
            lappend failures "slew: $macro/$pin_name $slew ps, over $option(MAX_SLEW_PS) ps"
        }
    }
}

# A pin may be up to 1 ps slower than in the other run, the rounding of two
# tables and the noise of a changed neighbourhood
set compare_tolerance 1.0
if {$option(COMPARE) ne ""} {
    set handle [open $option(COMPARE)]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set header [split [lindex $lines 0] \t]
    set positions [lmap column {macro pin slew_ps} {lsearch -exact $header $column}]
    if {-1 in $positions} {
        give_up "$option(COMPARE): no column macro, pin and slew_ps in its first line"
    }
    set other_corner ""
    set before [dict create]
    foreach text [lrange $lines 1 end] {
        if {[regexp {^#.* corner (\S+),} $text -> other_corner] || [string match #* $text]} {
            continue
        }
        set fields [split $text \t]
        lassign [lmap position $positions {lindex $fields $position}] macro pin_name slew
        if {![string is double -strict $slew]} {
            give_up "$option(COMPARE): no slew in line '$text'"
        }
        dict set before "$macro/$pin_name" $slew
    }
    if {$other_corner ne $corner} {
        give_up "$option(COMPARE) is of corner '$other_corner', not $corner"
    }
    set largest ""
    foreach row $rows {
        lassign $row macro master bank pin_name slew
        set key "$macro/$pin_name"
        if {![dict exists $before $key]} {
            lappend failures "compare: $key is not in $option(COMPARE)"
            continue
        }
        set change [expr {$slew - [dict get $before $key]}]
        if {$largest eq "" || $change > [lindex $largest 1]} {
            set largest [list $key $change]
        }
        if {$change > $compare_tolerance} {
            lappend failures [format "compare: %s %.1f ps, %+.1f ps against %s" $key $slew $change $option(COMPARE)]
        }
        dict unset before $key
    }
    foreach key [dict keys $before] {
        lappend failures "compare: $key of $option(COMPARE) is not in this layout"
    }
    if {$largest ne ""} {
        puts [format "compare: %d pins against %s, largest change %+.1f ps at %s" \
            [llength $rows] $option(COMPARE) [lindex $largest 1] [lindex $largest 0]]
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "SRAM SLEW FAIL: [llength $failures] failed"
    exit 1
}
puts "SRAM SLEW PASS"
