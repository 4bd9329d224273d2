# Picture of the placement's estimated routing congestion (RUDY), with the
# wires hidden. The macros show their own blockage of the lower layers.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
