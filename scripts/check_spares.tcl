# Holds a layout to the spare cell record and the reach of the islands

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

# A check that cannot run stops here and fails
proc give_up {text} {
    global failures
    verdict 0 $text
    puts "SPARE CHECK FAIL: $failures failed"
    exit 1
}

proc examples {items} {
    if {[llength $items] > 4} {
        return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
    }
    return [join $items {, }]
}

# Inputs
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS DEF SETTINGS SPARES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF) $::env(SETTINGS) $::env(SPARES)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

source $::env(SETTINGS)
foreach key {prefix island tie reach} {
    if {![info exists spares($key)]} {
        give_up "no spares($key) in $::env(SETTINGS)"
    }
}
set prefix $spares(prefix)

# The record: island, instance, master, lower-left x and y in um, orientation
set handle [open $::env(SPARES)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "island\tinstance\tmaster\tx_um\ty_um\torient"} {
    give_up "record $::env(SPARES) has no header line"
}
set record [dict create]
set record_islands [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields island name master x y orient
    if {[llength $fields] != 6 || ![regexp {^\d\d$} $island] || ![string is double -strict $x] ||
        ![string is double -strict $y] || $master eq "" || $orient eq ""} {
        give_up "record $::env(SPARES) line $number not understood: $line"
    }
    if {[dict exists $record $name]} {
        give_up "record $::env(SPARES) line $number repeats $name"
    }
    dict set record $name [list $island $master $x $y $orient]
    dict lappend record_islands $island $name
}
if {[dict size $record] == 0} {
    give_up "record $::env(SPARES) holds no spares"
}
verdict 1 "record $::env(SPARES): [dict size $record] spares in [dict size $record_islands] islands"

# Spares that a metal-only ECO has taken, by the first column of its record.
# They leave the tied and unloaded checks and must be wired in instead, and
# their islands no longer count as whole.
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    if {![file isfile $::env(USED)]} {
        give_up "no file $::env(USED)"
    }
    set handle [open $::env(USED)]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex [split [lindex $lines 0] \t] 0] ne "instance"} {
        give_up "used spares $::env(USED) has no header line"
    }
    foreach line [lrange $lines 1 end] {
        set name [lindex [split $line \t] 0]
        if {![dict exists $record $name]} {
            give_up "used spares $::env(USED) names $name, which is not in the record"
        }
        dict set used $name [lindex [dict get $record $name] 0]
    }
    if {[dict size $used] == 0} {
        give_up "used spares $::env(USED) names no spare"
    }
    verdict 1 "used: [dict size $used] spares of islands [lsort -unique [dict values $used]] taken by the ECO"
}

# The mix of one island, as sorted master and count pairs
set mix [dict create]
dict for {master count} $spares(island) {
    dict incr mix $master $count
}
dict incr mix $spares(tie)
set mix [lsort -stride 2 -index 0 $mix]
set mix_text [join [lmap {master count} $spares(island) {list $count [string tolower [lindex [split $master _] 0]]}] {, }]
append mix_text " and the tie cell $spares(tie)"

proc mix_of {masters} {
    set counts [dict create]
    foreach master $masters {
        dict incr counts $master
    }
    lsort -stride 2 -index 0 $counts
}

# Names in the record: spare_NN_kind_k, and spare_NN_tie for the tie cell
set misnamed {}
set off_mix {}
dict for {island names} $record_islands {
    set masters {}
    foreach name $names {
        set master [lindex [dict get $record $name] 1]
        lappend masters $master
        set kind [string tolower [lindex [split $master _] 0]]
        set pattern [expr {$master eq $spares(tie) ? "^${prefix}_${island}_tie\$" : "^${prefix}_${island}_${kind}_\\d+\$"}]
        if {![regexp $pattern $name]} {
            lappend misnamed "$name ($master)"
        }
    }
    if {[mix_of $masters] ne $mix} {
        lappend off_mix $island
    }
}
set numbers [lsort [dict keys $record_islands]]
set expected [lmap index [lsearch -all $numbers *] {format %02d $index}]
if {$numbers ne $expected} {
    lappend misnamed "islands [lindex $numbers 0] to [lindex $numbers end], not numbered from 00 without a gap"
}
verdict [expr {[llength $misnamed] == 0}] "record: every spare named for its island and kind, islands from 00 [examples $misnamed]"
verdict [expr {[llength $off_mix] == 0}] "record: every island holds $mix_text [examples $off_mix]"

# Layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $::env(DEF)} message]} {
    give_up "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Spares of the layout, and its logic cells with their centres. A centre is
# kept as the sum of its box's edges in database units, twice the centre, so
# that every distance below is an exact integer.
set layout_spares [dict create]
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match "${prefix}_*" $name]} {
        dict set layout_spares $name $inst
        continue
    }
    if {[$master isBlock] || ![string match CORE* [$master getType]] ||
        [$inst getPlacementStatus] in {NONE UNPLACED} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list $name [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# Record against layout
set missing {}
set wrong_master {}
set moved {}
set loose {}
dict for {name entry} $record {
    lassign $entry island master x y orient
    if {![dict exists $layout_spares $name]} {
        lappend missing $name
        continue
    }
    set inst [dict get $layout_spares $name]
    if {[[$inst getMaster] getName] ne $master} {
        lappend wrong_master "$name ([[$inst getMaster] getName], recorded $master)"
    }
    lassign [$inst getLocation] lx ly
    set at [format "%.3f %.3f %s" [um $lx] [um $ly] [$inst getOrient]]
    if {$at ne [format "%.3f %.3f %s" $x $y $orient]} {
        lappend moved "$name ($at, recorded $x $y $orient)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name ([$inst getPlacementStatus])"
    }
}
set extra [lmap name [dict keys $layout_spares] {expr {[dict exists $record $name] ? [continue] : $name}}]
verdict [expr {[llength $missing] == 0}] "layout: [expr {[dict size $record] - [llength $missing]}] of [dict size $record] spares of the record present [examples $missing]"
verdict [expr {[llength $extra] == 0}] "layout: [llength $extra] ${prefix}_* instances outside the record [examples $extra]"
verdict [expr {[llength $wrong_master] == 0}] "layout: every spare on its recorded master [examples $wrong_master]"
verdict [expr {[llength $moved] == 0}] "layout: every spare at its recorded location and orientation [examples $moved]"
verdict [expr {[llength $loose] == 0}] "layout: every spare FIXED [examples $loose]"

# Islands of the layout, with the mix and each cell's centre
set short {}
set partial {}
set partial_islands [dict create]
set islands [dict create]
dict for {island names} $record_islands {
    set masters {}
    set centres {}
    foreach name $names {
        if {[dict exists $layout_spares $name]} {
            set inst [dict get $layout_spares $name]
            lappend masters [[$inst getMaster] getName]
            set box [$inst getBBox]
            lappend centres [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
        }
    }
    if {[llength [lmap name $names {expr {[dict exists $used $name] ? $name : [continue]}}]]} {
        lappend partial $island
        dict set partial_islands $island $centres
    } elseif {[mix_of $masters] ne $mix} {
        if {[llength $masters] == [llength $names]} {
            lappend short "$island (masters off the mix)"
        } else {
            lappend short "$island ([llength $masters] of [llength $names] cells)"
        }
    } else {
        dict set islands $island $centres
    }
}
verdict [expr {[llength $short] == 0}] "layout: [dict size $islands] of [dict size $record_islands] islands whole [examples $short]"
if {[llength $partial]} {
    puts "NOTE layout: islands [join $partial {, }] are no longer whole, by the ECO's record"
}

# Tie nets. Each island's tie cell drives its own net and nothing else does.
# An island with none of its cells in the layout is reported above alone.
set tie_nets [dict create]
set tie_faults {}
set stray_loads {}
set present 0
dict for {island names} $record_islands {
    if {![llength [lmap name $names {expr {[dict exists $layout_spares $name] ? $name : [continue]}}]]} {
        continue
    }
    incr present
    set tie_name "${prefix}_${island}_tie"
    if {![dict exists $layout_spares $tie_name]} {
        lappend tie_faults "$island (no tie cell)"
        continue
    }
    set tie [dict get $layout_spares $tie_name]
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        lappend tie_faults "$island (tie output on no net)"
        continue
    }
    if {[$net getName] ne "${prefix}_${island}_lo"} {
        lappend tie_faults "$island (tie net [$net getName])"
    }
    foreach bterm [$net getBTerms] {
        lappend tie_faults "[$net getName] (port [$bterm getName])"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            if {$inst ne $tie} {
                lappend tie_faults "[$net getName] (also driven by $pin)"
            }
        } elseif {[$inst getName] ni $names || [dict exists $used [$inst getName]]} {
            lappend stray_loads "[$net getName] ($pin)"
        }
    }
    dict set tie_nets $island $net
}
verdict [expr {[llength $tie_faults] == 0}] "tie nets: each of the $present islands present has its own, driven by its tie cell alone [examples $tie_faults]"

# Used spares: every input off the tie nets and on a driven net, and the
# output driving a load
set wired {}
set unwired {}
dict for {name island} $used {
    if {![dict exists $layout_spares $name]} {
        continue
    }
    set inst [dict get $layout_spares $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {$net eq "NULL"} {
            lappend unwired "$pin (no net)"
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {[regexp "^${prefix}_\\d+_lo\$" [$net getName]]} {
                lappend unwired "$pin (on its tie net [$net getName])"
            } elseif {![llength [$net getBTerms]] &&
                ![llength [lmap other [$net getITerms] {expr {[[$other getMTerm] getIoType] eq "OUTPUT" ? $other : [continue]}}]]} {
                lappend unwired "$pin (net [$net getName] has no driver)"
            }
        } elseif {![llength [$net getBTerms]] && [llength [$net getITerms]] < 2} {
            lappend unwired "$pin (net [$net getName] has no load)"
        }
    }
    lappend wired $name
}
if {[dict size $used]} {
    verdict [expr {[llength $unwired] == 0 && [llength $wired] == [dict size $used]}] \
        "used: [llength $wired] of [dict size $used] used spares present, every pin off the tie nets, driven and loaded [examples $unwired]"
}

# Tied inputs and open outputs, clock pins included
set inputs 0
set untied {}
set driving {}
dict for {name entry} $record {
    if {![dict exists $layout_spares $name] || [dict exists $used $name]} {
        continue
    }
    set inst [dict get $layout_spares $name]
    set island [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net eq "NULL"} {
                lappend untied "$pin (no net)"
            } elseif {![dict exists $tie_nets $island] || $net ne [dict get $tie_nets $island]} {
                lappend untied "$pin (net [$net getName])"
            }
        } elseif {$net ne "NULL" && $name ne "${prefix}_${island}_tie"} {
            lappend driving "$pin (net [$net getName])"
        }
    }
}
verdict [expr {$inputs > 0 && [llength $untied] == 0}] "tied: [expr {$inputs - [llength $untied]}] of $inputs spare inputs on their own island's tie net [examples $untied]"
set unloaded_faults [concat $driving $stray_loads]
verdict [expr {[llength $unloaded_faults] == 0}] "unloaded: no spare output drives a net, and the tie nets load only their own island's inputs [examples $unloaded_faults]"

# Reach. The farthest centre of an island from a point, in Manhattan
# distance, follows from the extremes of x+y and x-y over the island's cells,
# so each island comes down to four numbers. Islands are binned by their
# first cell on a grid of the reach: any island within reach of a cell then
# lies in the 3 by 3 bins around it.
set reach [expr {round(2 * $spares(reach) * $dbu)}]
set bins [dict create]
dict for {island centres} [dict merge $islands $partial_islands] {
    set sums [lmap point $centres {expr {[lindex $point 0] + [lindex $point 1]}}]
    set differences [lmap point $centres {expr {[lindex $point 0] - [lindex $point 1]}}]
    set extremes($island) [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    if {[dict exists $partial_islands $island]} {
        continue
    }
    lassign [lindex $centres 0] x y
    dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $island
}

proc farthest {island x y} {
    lassign $::extremes($island) sum_min sum_max difference_min difference_max
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}
}

if {[llength $logic] == 0 || [dict size $islands] == 0} {
    verdict 0 "reach: [llength $logic] logic cells and [dict size $islands] whole islands, nothing to measure"
    verdict 0 "depth: no logic cells or no whole islands, so no depth"
} else {
    set worst_distance -1.0
    set beyond {}
    set lost {}
    # Depth: the whole islands within reach of each cell, and for each island
    # the cells that have no other
    set within [dict create]
    set sole [dict create]
    foreach island [dict keys $islands] {
        dict set sole $island 0
    }
    foreach cell $logic {
        lassign $cell name x y
        set bx [expr {$x / $reach}]
        set by [expr {$y / $reach}]
        set best ""
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach island [dict get $bins $key] {
                    set distance [farthest $island $x $y]
                    if {$distance <= $reach} {
                        lappend near $island
                    }
                    if {$best eq "" || $distance < $best_distance} {
                        set best $island
                        set best_distance $distance
                    }
                }
            }
        }
        dict incr within [expr {min([llength $near], 4)}]
        if {[llength $near] == 1} {
            dict incr sole [lindex $near 0]
        }
        if {$best eq "" || $best_distance > $reach} {
            set best ""
            foreach island [dict keys $islands] {
                set distance [farthest $island $x $y]
                if {$best eq "" || $distance < $best_distance} {
                    set best $island
                    set best_distance $distance
                }
            }
            set text [format "%s at %.3f um from island %s" $name [expr {$best_distance / (2.0 * $dbu)}] $best]
            set before [tcl::mathfunc::min {*}[lmap island [dict keys $partial_islands] {farthest $island $x $y}] 1e18]
            if {$before <= $reach} {
                lappend lost $text
            } else {
                lappend beyond $text
            }
        }
        if {$best_distance > $worst_distance} {
            set worst_distance $best_distance
            set worst [format "%s at (%.3f, %.3f)" $name [expr {$x / (2.0 * $dbu)}] [expr {$y / (2.0 * $dbu)}]]
            set worst_island $best
        }
    }
    set also [expr {[dict size $used] ? ", [llength $lost] more only with the ECO's" : ""}]
    verdict [expr {[llength $beyond] == 0}] [format "reach: %d of %d logic cells with a whole island within %.1f um, of %d islands%s %s" \
        [expr {[llength $logic] - [llength $beyond] - [llength $lost]}] [llength $logic] $spares(reach) [dict size $islands] \
        $also [examples $beyond]]
    puts [format "NOTE reach: worst cell %s, %.3f um from island %s" $worst [expr {$worst_distance / (2.0 * $dbu)}] $worst_island]
    # Cells that only an island of the ECO reached are listed, not failed
    foreach text $lost {
        puts "NOTE reach: lost by the ECO's islands, $text"
    }

    # The depth is a figure, not a limit. It fails only when the counts
    # don't add up to the cells and the islands measured.
    set single [tcl::mathop::+ {*}[dict values $sole]]
    set counted [tcl::mathop::+ {*}[dict values $within]]
    set none [expr {[dict exists $within 0] ? [dict get $within 0] : 0}]
    if {$counted != [llength $logic] || $none != [llength $beyond] + [llength $lost] ||
        $single != ([dict exists $within 1] ? [dict get $within 1] : 0)} {
        verdict 0 "depth: counts of $counted cells, $none without an island and $single with one do not match the reach"
    } else {
        set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $sole]]
        set counts [lsort -integer [dict values $sole]]
        puts [format "NOTE depth: %d of %d logic cells have exactly one whole island within %.1f um, so using up one island leaves them without; worst island %s, %d cells" \
            $single [llength $logic] $spares(reach) [lindex $ranked 0] [lindex $ranked 1]]
        puts "NOTE depth: islands by such cells, most first: [join [lmap {island count} [lrange $ranked 0 19] {format "%s %d" $island $count}] {, }]; median island [lindex $counts [expr {[llength $counts] / 2}]]"
        set bands {}
        foreach {low high} {0 0 1 99 100 399 400 799 800 -1} {
            set members 0
            foreach count $counts {
                if {$count >= $low && ($high < 0 || $count <= $high)} {
                    incr members
                }
            }
            if {$high < 0} {
                lappend bands "$low or more: $members"
            } elseif {$low == $high} {
                lappend bands "$low: $members"
            } else {
                lappend bands "$low to $high: $members"
            }
        }
        puts "NOTE depth: islands by cells that have only them, [join $bands {, }]"
        set spread {}
        foreach band {0 1 2 3 4} {
            set count [expr {[dict exists $within $band] ? [dict get $within $band] : 0}]
            lappend spread [expr {$band == 4 ? "4 or more: $count" : "$band: $count"}]
        }
        puts "NOTE depth: logic cells by whole islands within reach, [join $spread {, }]"
    }
}

puts [expr {$failures ? "SPARE CHECK FAIL: $failures failed" : "SPARE CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
