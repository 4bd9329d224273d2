# Table of the spare islands of a layout: place, cells, nearby units and clocks

set failures {}

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS DEF SETTINGS TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF) $::env(SETTINGS)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}
source $::env(SETTINGS)
set prefix $spares(prefix)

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
    format %.3f [expr {$value / (2.0 * $::dbu)}]
}

# Unit of a cell by its name: the first level of the hierarchy, the top's
# own registers, or the clock tree
proc unit_in_name {name} {
    if {[string first . $name] > 0} {
        return [lindex [split $name .] 0]
    }
    if {[regexp {^(address|lane|row)_} $name]} {
        return top
    }
    if {[string match clkbuf_* $name]} {
        return clock
    }
    return ""
}

# Spares by island, the cells that take part in the unit walk, and the
# logic cells that the table counts
set islands [dict create]
set cells {}
set named {}
set logic_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp "^${prefix}_(\\d\\d)_" $name -> island]} {
        dict lappend islands $island $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    lappend cells $inst
    set unit [unit_in_name $name]
    if {$unit ne ""} {
        set unit_of([$inst getId]) $unit
        lappend named $inst
    }
    if {[$master isBlock] || ![string match CORE* [$master getType]] ||
        [$inst getPlacementStatus] in {NONE UNPLACED} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
        continue
    }
    lappend logic_insts $inst
}

# Walk the nets from the pins of one direction to the cells without a unit
# on their other end, nearest first, and give those cells the same unit.
# This is the rule of the unit picture, so the table and the picture agree.
proc spread {queue direction} {
    upvar unit_of unit_of
    array set seen {}
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getIoType] ne $direction || [info exists seen([$net getId])]} {
                    continue
                }
                set seen([$net getId]) 1
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[$other getIoType] ne $direction && ![info exists unit_of([$cell getId])]} {
                        set unit_of([$cell getId]) $unit_of([$inst getId])
                        lappend next $cell
                    }
                }
            }
        }
        set queue $next
    }
}

# Flat names of synthesis and repair take the unit of the cells they drive,
# and failing that, of their driver. A cell that reaches no named cell
# either way stays under top.
spread $named INPUT
set known {}
foreach inst $cells {
    if {[info exists unit_of([$inst getId])]} {
        lappend known $inst
    }
}
spread $known OUTPUT
set logic {}
set walked 0
set unattributed 0
foreach inst $logic_insts {
    set id [$inst getId]
    if {![info exists unit_of($id)]} {
        set unit_of($id) top
        incr unattributed
    } elseif {[unit_in_name [$inst getName]] eq ""} {
        incr walked
    }
    lappend logic [list $unit_of($id) {*}[centre $inst]]
}
if {[dict size $islands] == 0} {
    give_up "no ${prefix}_NN_* instances in $::env(DEF)"
}

# Each island's box, centre and mix. The farthest cell of an island from a
# point follows from the extremes of x+y and x-y over its cells, and islands
# are binned by their first cell on a grid of the reach.
set reach [expr {round(2 * $spares(reach) * $dbu)}]
set bins [dict create]
set used [dict create]
foreach island [lsort [dict keys $islands]] {
    set x0 ""
    set kinds [dict create]
    set sums {}
    set differences {}
    foreach inst [dict get $islands $island] {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict incr kinds [string tolower [lindex [split [[$inst getMaster] getName] _] 0]]
        # A spare that a metal-only change wired in has left the tie net
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
                [[$iterm getNet] getName] ne "${prefix}_${island}_lo")} {
                dict lappend used $island [$inst getName]
                break
            }
        }
        lassign [centre $inst] x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    set middle($island) [list [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
    set extent($island) [join [lmap value [list $x0 $y0 $x1 $y1] {um [expr {2 * $value}]}] " "]
    set mix($island) [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {list $count $kind}] ", "]
    set extremes($island) [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    lassign [centre [lindex [dict get $islands $island] 0]] x y
    dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $island
    set served($island) [dict create]
}

# Logic cells within reach of each island, counted by unit
foreach cell $logic {
    lassign $cell unit x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set bx [expr {$x / $reach}]
    set by [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach island [dict get $bins $key] {
                lassign $extremes($island) sum_min sum_max difference_min difference_max
                if {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference) <= $reach} {
                    dict incr served($island) $unit
                }
            }
        }
    }
}

# Clock tree cells: buffers, inverters and clock gates reached from the port
proc tree_cells {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    set cells {}
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend cells $inst
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

set clocks {clk pclk}
foreach clock $clocks {
    set tree($clock) [lmap name [lsort -unique [lmap inst [tree_cells $clock] {$inst getName}]] {
        list $name {*}[centre [$block findInst $name]]
    }]
    if {![llength $tree($clock)]} {
        lappend failures "no cell of the $clock tree: port $clock drives no buffer, inverter or clock gate"
    }
}

# Rows
set rows {}
foreach island [lsort [dict keys $islands]] {
    lassign $middle($island) cx cy
    set units [lrange [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $served($island)]] 0 5]
    # An island that covers free rows only serves no unit yet
    if {![llength $units]} {
        set units [list "none within $spares(reach) um" 0]
    }
    set row [list $island [um $cx] [um $cy] $extent($island) $mix($island) [join [lmap {unit count} $units {list $unit $count}] ", "]]
    foreach clock $clocks {
        set nearest ""
        foreach cell $tree($clock) {
            lassign $cell name x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            lappend row "" ""
        } else {
            lappend row $nearest [um $nearest_distance]
        }
    }
    lappend row [expr {[dict exists $used $island] ? [join [lsort [dict get $used $island]] ,] : "none"}]
    lappend rows $row
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
set handle [open $::env(TABLE) w]
puts $handle [join {island x_um y_um box_um cells units clk_cell clk_um pclk_cell pclk_um used} \t]
puts $handle "# Generated by scripts/spare_table.tcl from $::env(DEF)"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
puts "spare table: [llength $rows] islands, [llength [concat {*}[dict values $used]]] spares used, [llength $tree(clk)] clk and [llength $tree(pclk)] pclk tree cells, written to $::env(TABLE)"
puts "units: [llength $logic] logic cells, [expr {[llength $logic] - $walked - $unattributed}] by name, $walked by the cells they drive or their driver, $unattributed under top with no named cell reached"
