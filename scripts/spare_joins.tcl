# Distances from the spare islands to the logic that the CTRL changes joined

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS DEF SETTINGS ISLANDS TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLOW_LIBS) $::env(DEF) \
                  $::env(SETTINGS) $::env(ISLANDS)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}
source $::env(SETTINGS)
set prefix $spares(prefix)

# The parts of each change, by the registers they start from or end at.
# decode: the logic in front of the register's data input, back to registers
# and ports. between: the logic on the paths from the first registers to the
# second. cells: the registers themselves. reached: the registers named by
# the patterns that the first registers reach through logic, as the spare
# stage anchors the window's island.
set parts {
    1.1   ctrl_write      {decode u_apb.check_enable_q*}
    1.1   ctrl_register   {cells u_apb.check_enable_q*}
    1.1   enable_gate     {between u_check.u_sync_enable.stage2* u_out.error*}
    1.2.1 force_write     {decode u_apb.force_mismatch_q*}
    1.2.1 force_register  {cells u_apb.force_mismatch_q*}
    1.2.1 force_sync      {cells u_check.u_sync_force.stage*}
    1.2.1 force_gate      {between u_check.u_sync_force.stage2* u_out.error*}
    1.2.1 error_registers {cells u_out.error*}
    window bank_stage     {reached u_issue.* u_bank* address_*}
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $::env(DEF)} message]} {
    give_up "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centres as the sum of a box's edges in database units, twice the centre
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

proc um {value} {
    format %.1f [expr {$value / (2.0 * $::dbu)}]
}

proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        give_up "no register $pattern in $::env(DEF)"
    }
    return $found
}

# Data pins only: a scan input or a clock pin is no part of the function
proc data_pin {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getName] ni {SI SE} && [$mterm getSigType] eq "SIGNAL"}
}

# Logic cells behind the data pins of the registers, back to registers and ports
proc fanin {insts} {
    set cone [dict create]
    set queue {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [data_pin $iterm]} {
                lappend queue $iterm
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$driver getIoType] ne "OUTPUT" || [$master isSequential] || [$master isBlock] ||
                [dict exists $cone [$cell getName]]} {
                continue
            }
            dict set cone [$cell getName] $cell
            foreach input [$cell getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend queue $input
                }
            }
        }
    }
    return $cone
}

# Logic cells ahead of the registers' outputs, up to the next registers
proc fanout {insts} {
    set cone [dict create]
    set queue $insts
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[$load getIoType] ne "INPUT" || [$master isSequential] || [$master isBlock] ||
                    [dict exists $cone [$cell getName]]} {
                    continue
                }
                dict set cone [$cell getName] $cell
                lappend queue $cell
            }
        }
    }
    return $cone
}

proc reached {insts patterns} {
    set found [dict create]
    foreach inst [concat $insts [dict values [fanout $insts]]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load getIoType] ne "INPUT" || ![[$cell getMaster] isSequential] || ![data_pin $load] ||
                    $cell in $insts} {
                    continue
                }
                foreach pattern $patterns {
                    if {[string match $pattern [$cell getName]]} {
                        dict set found [$cell getName] $cell
                    }
                }
            }
        }
    }
    dict values $found
}

# Islands of the layout by their spares, with the reason of the spare stage
set handle [open $::env(ISLANDS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "island\tx_um\ty_um\treason"} {
    give_up "islands $::env(ISLANDS) has no header line"
}
set reasons [dict create]
foreach line [lrange $lines 1 end] {
    lassign [split $line \t] island x y reason
    if {![regexp {^\d\d$} $island] || $reason eq ""} {
        give_up "islands $::env(ISLANDS): line not understood: $line"
    }
    dict set reasons $island $reason
}
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\\d\\d)_" [$inst getName] -> island]} {
        dict lappend members $island $inst
    }
}
set middles [dict create]
dict for {island reason} $reasons {
    if {![dict exists $members $island]} {
        give_up "island $island of $::env(ISLANDS) has no spare in $::env(DEF)"
    }
    set boxes [lmap inst [dict get $members $island] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set middles $island [list [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
}
set unit_islands [dict keys [dict filter $reasons value u_*]]
if {![llength $unit_islands]} {
    give_up "no island of a unit in $::env(ISLANDS)"
}

# Each part against the units' islands and the island nearest its centroid
set rows {}
foreach {release part rule} $parts {
    set kind [lindex $rule 0]
    switch $kind {
        cells {
            set cells [registers [lindex $rule 1]]
        }
        decode {
            set cells [dict values [fanin [registers [lindex $rule 1]]]]
        }
        reached {
            set cells [reached [registers [lindex $rule 1]] [lrange $rule 2 end]]
        }
        between {
            set ahead [fanout [registers [lindex $rule 1]]]
            set behind [fanin [registers [lindex $rule 2]]]
            set cells [dict values [dict filter $ahead script {name inst} {dict exists $behind $name}]]
        }
        default {
            give_up "part $part has no rule $kind"
        }
    }
    if {![llength $cells]} {
        give_up "part $part of release $release: no cells found by $rule"
    }
    set points [lmap inst $cells {centre $inst}]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    set nearest ""
    dict for {island middle} $middles {
        lassign $middle mx my
        set distance [expr {abs($mx - $cx) + abs($my - $cy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $island
            set nearest_distance $distance
        }
    }
    foreach island [lsort -unique [concat $unit_islands $nearest]] {
        lassign [dict get $middles $island] mx my
        set distances [lmap point $points {expr {abs($mx - [lindex $point 0]) + abs($my - [lindex $point 1])}}]
        set why [dict get $reasons $island]
        if {$island eq $nearest} {
            append why " nearest"
        }
        lappend rows [list $release $part [llength $cells] $island $why \
            [um [tcl::mathfunc::min {*}$distances]] [um [tcl::mathfunc::max {*}$distances]] \
            [um [expr {abs($mx - $cx) + abs($my - $cy)}]]]
    }
}

set handle [open $::env(TABLE) w]
puts $handle [join {release part cells island island_of nearest_um farthest_um centroid_um} \t]
puts $handle "# Generated by scripts/spare_joins.tcl from $::env(DEF)"
foreach row $rows {
    puts $handle [join $row \t]
    puts [join $row \t]
}
close $handle
puts "spare joins: [llength $rows] rows for [expr {[llength $parts] / 3}] parts and [llength $unit_islands] unit islands, written to $::env(TABLE)"
