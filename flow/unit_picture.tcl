# Picture of the placement with the standard cells coloured by unit and the spare islands marked

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Units by instance name: highlight group, its colour, legend text, pattern.
# The viewer fixes the colour of each highlight group, so the colour column
# only repeats it for the legend.
set units {
    window  7 #0000ff "Lookup, window, banks"   {^(u_lookup_in|u_issue|u_fill_in|u_bank[0-3])\.|^(address|lane|row)_}
    group3  3 #ff00ff "Group 3"                 {^u_group3\.}
    group2  2 #00ffff "Group 2"                 {^u_group2\.}
    group1  1 #ffff00 "Group 1"                 {^u_group1\.}
    group0  0 #00ff00 "Group 0"                 {^u_group0\.}
    east    4 #ff0000 "Checksum, checker, out"  {^u_(checksum|check|out)\.}
    neutral 6 #800080 "APB, resets, clock tree" {^(u_apb|u_errlog|u_reset_sync_[a-z]+)\.|^clkbuf_}
}
foreach {unit group colour text pattern} $units {
    set group_of($unit) $group
}

# A name below the units' instance path, which the one-lane block adds
proc unit_name {name} {
    set prefix $::unit_prefix
    if {$prefix ne "" && [string first $prefix $name] == 0} {
        return [string range $name [string length $prefix] end]
    }
    return $name
}

# Cells and macros with a unit in their name
set cells {}
set macros {}
set named {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
        set box [$inst getBBox]
        lappend island_points($island) [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
        continue
    }
    lappend cells $inst
    foreach {unit group colour text pattern} $units {
        if {[regexp $pattern [unit_name [$inst getName]]]} {
            set unit_of([$inst getId]) $unit
            set how([$inst getId]) name
            lappend named $inst
            break
        }
    }
}

# Walk the nets from the pins of one direction to the cells without a unit
# on their other end, nearest first, and give those cells the same unit
proc spread {queue direction label} {
    upvar unit_of unit_of how how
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
                        set how([$cell getId]) $label
                        lappend next $cell
                    }
                }
            }
        }
        set queue $next
    }
}

# The flow's cells with flat names (synthesized gates, buffers, hold and
# repair cells) take the unit of the cells they drive, and failing that,
# of their driver
spread $named INPUT load
set known {}
foreach inst $cells {
    if {[info exists unit_of([$inst getId])]} {
        lappend known $inst
    }
}
spread $known OUTPUT driver

# Every standard cell highlighted, the rest as neutral
foreach inst $cells {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set id [$inst getId]
    if {![info exists unit_of($id)]} {
        set unit_of($id) neutral
        set how($id) none
    }
    incr count($unit_of($id),$how($id))
    gui::highlight_inst [$inst getName] $group_of($unit_of($id))
}
foreach {unit group colour text pattern} $units {
    set line "unit $unit:"
    foreach label {name load driver none} {
        if {![info exists count($unit,$label)]} {
            set count($unit,$label) 0
        }
        append line " $label $count($unit,$label)"
    }
    puts $line
    if {$count($unit,name) == 0} {
        error "no instance name matches unit $unit"
    }
}

# Macro labels from the name
set dbu [$block getDbUnitsPerMicron]
foreach macro $macros {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^u_group([0-3])\.u_sram_bank([0-3])} [unit_name [$macro getName]] -> group bank]} {
        add_label -position [list $x $y] -color #ffffff -size 9 "G$group B$bank"
    } elseif {[regexp {^u_checksum\.u_sram_bank([0-3])} [unit_name [$macro getName]] -> bank]} {
        add_label -position [list $x $y] -color #ffffff -size 9 "C$bank"
    }
}

# Spare islands, a mark at the centre of each
if {![array size island_points]} {
    error "no spare islands in $::env(DEF)"
}
foreach island [array names island_points] {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $island_points($island) {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set points [expr {[llength $island_points($island)] / 2}]
    add_label -position [list [expr {$sum_x / $points / $dbu}] [expr {$sum_y / $points / $dbu}]] -color #ffffff -size 10 "\u25c6"
}
puts "spare islands marked: [array size island_points]"

# Legend below the die, two rows of four
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set image_width 720
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
set pixel [expr {($right - $left) / $image_width}]
set entry 0
foreach {unit group colour text pattern} $units {
    set x [expr {$left + (8 + 180 * ($entry % 4)) * $pixel}]
    set y [expr {$bottom - (16 + 18 * ($entry / 4)) * $pixel}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 "\u25a0"
    add_label -position [list [expr {$x + 16 * $pixel}] $y] -anchor "left center" -color #ffffff -size 9 $text
    incr entry
}
set x [expr {$left + (8 + 180 * ($entry % 4)) * $pixel}]
set y [expr {$bottom - (16 + 18 * ($entry / 4)) * $pixel}]
add_label -position [list $x $y] -anchor "left center" -color #ffffff -size 12 "\u25c6"
add_label -position [list [expr {$x + 16 * $pixel}] $y] -anchor "left center" -color #ffffff -size 9 "Spare island"

# Cells and macros without wires
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
set area [list $left [expr {$bottom - 50 * $pixel}] $right $top]
save_image -area $area -width $image_width {*}$options $::env(IMAGE)
