# Power grid: rails, straps and the M8 and M9 mesh, and straps over the SRAMs

source flow/settings.tcl

read_db $::env(DB_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: rails on M1 and M2 joined by M5 straps to the mesh, whose
# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M8 M9} {
    set strap $pdn(strap_[string tolower $layer])
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stock cut pitch above M5 breaks the via spacing rules of V6 and V8.
# A stack from M5 to M8 leaves M6 pads as tall as its via array, and M6 has a
# maximum width of 0.64 um, so the array keeps to a few rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(cut_pitch) -max_rows $pdn(stack_rows)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch)

# SRAMs: M5 straps across the M4 supply pins, joined to the mesh above
# The core straps stop at this grid's halo. With the rows' full halo they
# stopped short of the VDD rail of the first row above the upper macros,
# which then had no via up over any macro column, so the halo is one row
# shorter in y.
set halo $floorplan(macro_halo)
set row [lindex [[ord::get_db_block] getRows] 0]
set halo_y [expr {$halo - [ord::dbu_to_microns [[$row getSite] getHeight]]}]
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
    -halo [list $halo $halo_y $halo $halo_y] -grid_over_boundary
set strap $pdn(macro_m5)
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $pdn(cut_pitch) -max_rows $pdn(stack_rows)

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(DB_OUT)
