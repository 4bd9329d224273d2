# Hand-off views of the final layout: a Liberty model for one corner per run,
# and with the slow corner also the LEF abstract, netlist, SPEF and SDC

source flow/settings.tcl

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# The model would count the boundary's driving cell into every arc, so the
# constraints are read without it for the views
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(SDC)

set out $::env(OUT)
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out/$design.lef
    write_verilog -remove_cells $route(physical_cells) $out/$design.v
    write_spef $out/$design.spef
    write_sdc $out/$design.sdc
}
