# Fill of each vertical slab between the macro columns of a placed layout:
# the standard cells whose centres lie in the slab, over the row area there

source $::env(SETTINGS)

proc give_up {text} {
    puts "FAIL $text"
    puts "CHANNEL FILL FAIL"
    exit 1
}

foreach name {DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
if {![file isfile $::env(DEF)]} {
    give_up "no file $::env(DEF)"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro columns with their halos, merged where they touch
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
}
if {![llength $spans]} {
    give_up "no macros in $::env(DEF)"
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
        lappend columns $span
    }
}

# Slabs: the gaps between the columns, from the core's west edge to its east edge
set slabs {}
set x [$core xMin]
foreach column $columns {
    lassign $column x0 x1
    if {$x0 > $x} {
        lappend slabs [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
}
if {$x < [$core xMax]} {
    lappend slabs [list $x [$core xMax]]
}

proc clipped {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

foreach slab $slabs {
    lassign $slab x0 x1
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([clipped $x0 $x1 [$box xMin] [$box xMax]]) * [$box dy]}]
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre >= $x0 && $centre < $x1} {
            set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
            incr count
        }
    }
    if {$rows <= 0} {
        give_up [format "slab %.2f to %.2f um has no rows" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
    }
    puts [format "slab %7.2f to %7.2f um (%5.2f um wide): %6d cells, %8.1f um2 over %8.1f um2 of rows, fill %.1f%%" \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($x1 - $x0) / $dbu}] \
        $count [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100 * $cells / $rows}]]
}
puts "CHANNEL FILL PASS"
