# Global placement and scan stitching

source flow/settings.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)
# The placer's timing-driven buffering works to the cells' own 320 ps, like
# every setup repair, and the next stage's slew repair brings every net back
# within the design's 227 ps less its margin
set_max_transition 320 [current_design]

# Every switching port gets its own buffer
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# Scan chains by location, and a buffer at each scan input, which the port
# buffering skipped for having no load or a constant
source flow/scan_stitch.tcl
set scan_inputs {scan_en scan_mode}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
}
foreach port $scan_inputs {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $place(port_buffer)
}

write_db $::env(DB_OUT)
