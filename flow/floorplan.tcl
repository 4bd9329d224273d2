# Floorplan: outline, macros, pins and taps

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Outline from the netlist's area: cells, the scan swap's growth, taps and macros
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^(DFFHQNx\d)(_ASAP7_.*)$} [$master getName] -> flop suffix]} {
        set scan_master [$db findMaster "[dict get $scan_swap $flop]$suffix"]
        set scan_growth [expr {$scan_growth + [area_um2 $scan_master] - [area_um2 $master]}]
    }
}
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[area_um2 $tap_master] / ($floorplan(tap_distance) * [$tap_master getHeight] / double($dbu))}]
set site_width [expr {[[$tap_master getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$tap_master getSite] getHeight] / double($dbu)}]

# The macro field's width: strips, macro pairs back to back and the checksum column
set row_master [$db findMaster fakeram_256x128]
set row_macro_width [expr {[$row_master getWidth] / double($dbu)}]
set row_macro_height [expr {[$row_master getHeight] / double($dbu)}]
set checksum_master [$db findMaster fakeram7_256x32]
set checksum_macro_width [expr {[$checksum_master getWidth] / double($dbu)}]
set checksum_macro_height [expr {[$checksum_master getHeight] / double($dbu)}]
set halo $floorplan(macro_halo)
set back_gap [expr {2 * $halo}]
set checksum_width [expr {2 * $checksum_macro_width + $floorplan(checksum_channel)}]
set field_width [expr {$floorplan(west_strip) + $floorplan(east_strip) + $checksum_width \
    + 4 * (2 * $row_macro_width + $back_gap)}]

if {[llength $floorplan(die)]} {
    lassign $floorplan(die) die_width die_height
    set core_width [expr {$die_width - 2 * $floorplan(core_margin)}]
    set core_height [expr {$die_height - 2 * $floorplan(core_margin)}]
} elseif {[info exists floorplan(channel)]} {
    # Width from the macro field and the chosen group channel, height from the utilization
    set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($floorplan(utilization) - $tap_share)}]
    set core_width [expr {$field_width + 4 * $floorplan(channel)}]
    set core_height [expr {$core_area / $core_width}]
} else {
    set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($floorplan(utilization) - $tap_share)}]
    set core_height [expr {sqrt($core_area / $floorplan(aspect))}]
    set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um; cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
    $core_width $core_height $die_width $die_height $cell_area $scan_growth $macro_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by master and instance name
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {u_group(\d)[./]u_sram_bank(\d)[./]u_macro$} $name -> group bank]} {
        set row_macro($group,$bank) $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {u_checksum[./]u_sram_bank(\d)[./]u_macro$} $name -> bank]} {
        set checksum_macro($bank) $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[array size row_macro] != 16 || [array size checksum_macro] != 4} {
    error "expected 16 row macros and 4 checksum macros, found [array size row_macro] and [array size checksum_macro]"
}

# Macros stand back to back between columns, one halo each side.
# The group channel takes what is left of the width, and the two stacked
# macros of a column must fit the height with their halos.
set channel [expr {($core_width - $field_width) / 4}]
if {$channel - 2 * $halo < 14.0} {
    error [format "group channel of %.2f um leaves rows too short for taps" $channel]
}
set column_height [expr {2 * $row_macro_height + $floorplan(stack_gap) + 2 * $halo}]
if {$core_height < $column_height} {
    error [format "core height of %.2f um is below the %.2f um of two stacked macros with their halos" $core_height $column_height]
}
puts [format "Group channel %.2f um, macro columns %.2f of %.2f um high, aspect %.3f" \
    $channel $column_height $core_height [expr {$die_width / $die_height}]]

# Groups from west to east: 3, 2, 1, 0. Banks 0 and 2 are mirrored on the
# west side of the channel and banks 1 and 3 stand on its east side, so that
# every macro's pins face the channel.
# The two macros on each side of a channel stand apart by a small gap, because
# the router can't reach the top pins of the lower one beside the upper one's
# obstruction.
set stack_gap $floorplan(stack_gap)
set column_bottom [expr {$margin + ($core_height - 2 * $row_macro_height - $stack_gap) / 2}]
set column_bottom [expr {round($column_bottom / $row_height) * $row_height}]
set upper_bottom [expr {$column_bottom + $row_macro_height + $stack_gap}]
set column_top [expr {$upper_bottom + $row_macro_height}]
set x [expr {$margin + $floorplan(west_strip)}]
foreach group {3 2 1 0} {
    set group_left($group) $x
    set east_x [expr {$x + $row_macro_width + $channel}]
    place_macro -macro_name [$row_macro($group,0) getName] -location [list $x $upper_bottom] -orientation MY
    place_macro -macro_name [$row_macro($group,2) getName] -location [list $x $column_bottom] -orientation MY
    place_macro -macro_name [$row_macro($group,1) getName] -location [list $east_x $upper_bottom] -orientation R0
    place_macro -macro_name [$row_macro($group,3) getName] -location [list $east_x $column_bottom] -orientation R0
    set group_right($group) [expr {$east_x + $row_macro_width}]
    set x [expr {$group_right($group) + $back_gap}]
}

# Checksum column: banks 0 and 1 at the top of the columns, 2 and 3 at the
# bottom, with the checker between them
set checksum_left $x
set east_x [expr {$x + $checksum_macro_width + $floorplan(checksum_channel)}]
place_macro -macro_name [$checksum_macro(0) getName] -location [list $x [expr {$column_top - $checksum_macro_height}]] -orientation MY
place_macro -macro_name [$checksum_macro(2) getName] -location [list $x $column_bottom] -orientation MY
place_macro -macro_name [$checksum_macro(1) getName] -location [list $east_x [expr {$column_top - $checksum_macro_height}]] -orientation R0
place_macro -macro_name [$checksum_macro(3) getName] -location [list $east_x $column_bottom] -orientation R0
set checksum_right [expr {$east_x + $checksum_macro_width}]

foreach {key inst} [concat [array get row_macro] [array get checksum_macro]] {
    $inst setPlacementStatus FIRM
}

# Pins, in bit order along each edge
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc spread_pins {ports edge from to} {
    global pins die_width die_height
    set step [expr {($to - $from) / double([llength $ports])}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $position]; set layer $pins(horizontal_layer) }
            east  { set location [list $die_width $position]; set layer $pins(horizontal_layer) }
            south { set location [list $position 0]; set layer $pins(vertical_layer) }
            north { set location [list $position $die_height]; set layer $pins(vertical_layer) }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set keepout $pins(edge_keepout)

# Lookup port on the west edge
spread_pins [concat lk_valid lk_ready [bus lk_data 64]] west $keepout [expr {$die_height - $keepout}]

# Fill port on the north edge, each group's row slice above its column, the
# bus falling from west to east as the groups do
spread_pins [concat fill_valid fill_ready [bus fill_slot 10]] north $keepout [expr {$margin + $floorplan(west_strip)}]
foreach group {3 2 1 0} {
    set bits [lreverse [lrange [bus fill_data 512] [expr {128 * $group}] [expr {128 * $group + 127}]]]
    spread_pins $bits north $group_left($group) $group_right($group)
}
spread_pins [bus fill_checksum 32] north $checksum_left $checksum_right

# Output port on the east edge
spread_pins [concat out_valid out_ready [bus out_beat 2] [bus out_tag 8] out_error [bus out_data 512]] \
    east $keepout [expr {$die_height - $keepout}]

# APB, clocks, resets and scan on the south edge, with the core clock in the middle
set middle [expr {$die_width / 2}]
set apb_ports [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr presetn pclk]
spread_pins $apb_ports south $keepout [expr {$middle - 20}]
spread_pins {rst_n clk} south [expr {$middle - 4}] [expr {$middle + 4}]
spread_pins [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]] south [expr {$middle + 20}] [expr {$middle + 60}]

# Taps, with the rows cut back from the macros by the halo
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

set tap_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set tap_area [expr {$tap_area + [area_um2 $tap_master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Starting utilization %.1f%%: cells %.1f, scan growth %.1f, taps %.1f and macros %.1f um2 over a core of %.1f um2" \
    [expr {100 * ($cell_area + $scan_growth + $tap_area + $macro_area) / $core_area}] \
    $cell_area $scan_growth $tap_area $macro_area $core_area]

write_db $::env(DB_OUT)
