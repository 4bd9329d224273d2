# Spare cell islands, after global placement

source flow/settings.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

# Macros and the physical cells, and each control unit's cells on the global placement
set macros {}
set taps [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        continue
    }
    if {[$master getType] ne "CORE"} {
        dict lappend taps [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
        continue
    }
    foreach unit $spares(units) {
        if {[string match $unit.* [$inst getName]]} {
            dict lappend unit_cells $unit [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
}

proc clear_of_macros {x y gap} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $gap && $x < $x1 + $gap && $y > $y0 - $gap && $y < $y1 + $gap} {
            return 0
        }
    }
    return 1
}

# The cover is planned on the whole placeable area, in bins of 1 um outside
# the macros' halos, so that cells that repair, legalization and the clock
# tree add or move later are covered too
lassign $core_box core_x0 core_y0 core_x1 core_y1
set bins [dict create]
for {set bx [expr {int(floor($core_x0))}]} {$bx < $core_x1} {incr bx} {
    for {set by [expr {int(floor($core_y0))}]} {$by < $core_y1} {incr by} {
        if {[clear_of_macros [expr {$bx + 0.5}] [expr {$by + 0.5}] $floorplan(macro_halo)]} {
            dict set bins "$bx,$by" 1
        }
    }
}
puts "spares: [dict size $bins] bins of 1 um to cover"

# The island's cells, widest first, and their extent in [llength $rows] rows
set island_cells {}
dict for {master count} $spares(island) {
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list $master $index]
    }
}
lappend island_cells [list $spares(tie) 0]
proc master_width {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    um [$master getWidth]
}
set island_cells [lsort -decreasing -real -index 2 [lmap cell $island_cells {
    list {*}$cell [master_width [lindex $cell 0]]
}]]
set total_width 0.0
foreach cell $island_cells {
    set total_width [expr {$total_width + [lindex $cell 2]}]
}
set extent [expr {$total_width / $spares(rows) / 2 + $spares(rows) * $row_height / 2 + 2 * $site_width}]
set radius [expr {$spares(reach) - $spares(margin) - $extent}]
puts "spares: [llength $island_cells] cells an island, [format %.2f $total_width] um of row, cover radius [format %.2f $radius] um"

# Candidate centres clear of the macros and their halos
set step $spares(grid)
set columns [expr {int(floor(($core_x1 - $core_x0) / $step))}]
set lines [expr {int(floor(($core_y1 - $core_y0) / $step))}]
set candidates [dict create]
for {set i 1} {$i < $columns} {incr i} {
    for {set j 1} {$j < $lines} {incr j} {
        set x [expr {$core_x0 + $i * $step}]
        set y [expr {$core_y0 + $j * $step}]
        if {[clear_of_macros $x $y [expr {$floorplan(macro_halo) + $spares(clearance)}]]} {
            dict set candidates "$i,$j" [list $x $y]
        }
    }
}
puts "spares: [dict size $candidates] candidate centres"

# Bins within the radius of a candidate, and candidates within it of a bin
proc bins_near {x y} {
    set found {}
    set reach [expr {int(ceil($::radius)) + 1}]
    set bx [expr {int(floor($x))}]
    set by [expr {int(floor($y))}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {[dict exists $::bins $key] && abs($bx + $dx + 0.5 - $x) + abs($by + $dy + 0.5 - $y) <= $::radius} {
                lappend found $key
            }
        }
    }
    return $found
}
proc candidates_near {key} {
    lassign [split $key ,] bx by
    set x [expr {$bx + 0.5}]
    set y [expr {$by + 0.5}]
    set found {}
    set reach [expr {int(ceil($::radius / $::step)) + 1}]
    set ci [expr {int(round(($x - $::core_x0) / $::step))}]
    set cj [expr {int(round(($y - $::core_y0) / $::step))}]
    for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
            set candidate "[expr {$ci + $di}],[expr {$cj + $dj}]"
            if {[dict exists $::candidates $candidate]} {
                lassign [dict get $::candidates $candidate] cx cy
                if {abs($bx + 0.5 - $cx) + abs($by + 0.5 - $cy) <= $::radius} {
                    lappend found $candidate
                }
            }
        }
    }
    return $found
}

set counts [dict create]
dict for {candidate centre} $candidates {
    dict set counts $candidate 0
}
dict for {key value} $bins {
    foreach candidate [candidates_near $key] {
        dict incr counts $candidate
    }
}
set covered [dict create]
proc take {candidate why} {
    lassign [dict get $::candidates $candidate] x y
    foreach key [bins_near $x $y] {
        if {[dict exists $::covered $key]} {
            continue
        }
        dict set ::covered $key 1
        foreach other [candidates_near $key] {
            dict incr ::counts $other -1
        }
    }
    lappend ::centres [list $x $y $why]
}

# Registers matching the patterns that the unit's registers reach through
# logic alone. Scan inputs and clock pins are no part of the function, so a
# scan link or a clock gate's output reaches nothing.
proc reached_registers {unit patterns} {
    set queue {}
    foreach inst [$::block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend queue $inst
        }
    }
    set seen [dict create]
    set found [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
                [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[$load getIoType] ne "INPUT" || [$master isBlock] || [dict exists $found [$cell getName]]} {
                    continue
                }
                if {![$master isSequential]} {
                    lappend queue $cell
                    continue
                }
                set pin [$load getMTerm]
                if {[$pin getName] in {SI SE} || [$pin getSigType] eq "CLOCK"} {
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

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Islands beside the control units, at the candidate nearest each one's anchor
set centres {}
foreach unit $spares(units) {
    if {![info exists spares(anchor,$unit)]} {
        error "spares: no spares(anchor,$unit)"
    }
    set rule [lindex $spares(anchor,$unit) 0]
    if {$rule eq "cells"} {
        if {![dict exists $unit_cells $unit]} {
            error "spares: no cells of $unit"
        }
        set points [dict get $unit_cells $unit]
        set what "[llength $points] cells of $unit"
    } elseif {$rule eq "loads"} {
        set patterns [lrange $spares(anchor,$unit) 1 end]
        set points {}
        foreach inst [reached_registers $unit $patterns] {
            set box [$inst getBBox]
            lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {![llength $points]} {
            error "spares: $unit's registers reach no register named [join $patterns { or }]"
        }
        set what "[llength $points] registers [join $patterns { and }] that $unit's registers reach"
    } else {
        error "spares: anchor rule $rule of $unit unknown"
    }
    lassign [centroid $points] ux uy
    set best ""
    dict for {candidate centre} $candidates {
        lassign $centre x y
        set distance [expr {abs($x - $ux) + abs($y - $uy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    puts [format "spares: %s anchored at (%.1f, %.1f), the centroid of %s" $unit $ux $uy $what]
    take $best $unit
}

# Then the cover: the candidate that reaches the most bins still uncovered,
# the first in grid order among equals
while {[dict size $covered] < [dict size $bins]} {
    set best ""
    set best_count 0
    dict for {candidate count} $counts {
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    if {$best eq ""} {
        set lost [lmap key [dict keys $bins] {expr {[dict exists $covered $key] ? [continue] : $key}}]
        puts "spares: out of reach: [lrange $lost 0 40]"
        error "spares: [expr {[dict size $bins] - [dict size $covered]}] bins out of reach of every candidate"
    }
    take $best cover
}
puts "spares: [llength $centres] islands"

# Rows by their lower edge, and the taps and spares in each
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
proc overlaps_taken {row_y x0 x1} {
    if {![dict exists $::taps $row_y]} {
        return ""
    }
    foreach tap [dict get $::taps $row_y] {
        lassign $tap t0 t1
        if {$x0 < $t1 - 1e-6 && $x1 > $t0 + 1e-6} {
            return $t1
        }
    }
    return ""
}
proc snap {x} {
    expr {round(ceil(($x - $::core_x0) / $::site_width - 1e-6)) * $::site_width + $::core_x0}
}

# Each island in rows around its centre, the widest cells first, each cell
# into the row with the least width so far
set record [open $::env(SPARES_OUT) w]
puts $record "island\tinstance\tmaster\tx_um\ty_um\torient"
set islands [open $::env(ISLANDS_OUT) w]
puts $islands "island\tx_um\ty_um\treason"
set number 0
foreach centre $centres {
    lassign $centre cx cy why
    set island [format %02d $number]
    set first_row [expr {int(floor(($cy - $core_y0) / $row_height)) - $spares(rows) / 2}]
    set row_cells [lrepeat $spares(rows) {}]
    set row_widths [lrepeat $spares(rows) 0.0]
    foreach cell $island_cells {
        set least 0
        for {set r 1} {$r < $spares(rows)} {incr r} {
            if {[lindex $row_widths $r] < [lindex $row_widths $least]} {
                set least $r
            }
        }
        lset row_cells $least [concat [lindex $row_cells $least] [list $cell]]
        lset row_widths $least [expr {[lindex $row_widths $least] + [lindex $cell 2]}]
    }

    set tie_net [odb::dbNet_create $block "$spares(prefix)_${island}_lo"]
    set inputs {}
    set placed {}
    for {set r 0} {$r < $spares(rows)} {incr r} {
        set row_y [expr {int(round(($core_y0 + ($first_row + $r) * $row_height) * $dbu))}]
        if {![dict exists $rows $row_y]} {
            error "spares: island $island has no row at [um $row_y]"
        }
        set row [dict get $rows $row_y]
        set x [snap [expr {$cx - [lindex $row_widths $r] / 2}]]
        foreach cell [lindex $row_cells $r] {
            lassign $cell master_name index width
            while {[set clear [overlaps_taken $row_y $x [expr {$x + $width}]]] ne ""} {
                set x [snap $clear]
            }
            set kind [string tolower [lindex [split $master_name _] 0]]
            if {$master_name eq $spares(tie)} {
                set name "$spares(prefix)_${island}_tie"
            } else {
                set name "$spares(prefix)_${island}_${kind}_$index"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {int(round($x * $dbu))}] $row_y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            dict lappend taps $row_y [list $x [expr {$x + $width}]]
            puts $record "$island\t$name\t$master_name\t[format %.3f $x]\t[format %.3f [um $row_y]]\t[$row getOrient]"
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                } elseif {$master_name eq $spares(tie)} {
                    $iterm connect $tie_net
                }
            }
            set x [expr {$x + $width}]
        }
    }
    foreach iterm $inputs {
        $iterm connect $tie_net
    }

    # Kept through every repair, the clock tree and the recovery
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    puts $islands "$island\t[format %.1f $cx]\t[format %.1f $cy]\t$why"
    incr number
}
close $record
close $islands

global_connect

write_db $::env(DB_OUT)
