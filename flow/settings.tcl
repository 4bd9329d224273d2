# Layout settings by stage

set design ebu
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
set floorplan(utilization) 0.63
set floorplan(aspect) 1.55
# Die width and height, fixed at RTL freeze; until then derived from the netlist's area
set floorplan(die) {}
set floorplan(core_margin) 2.16
set floorplan(macro_halo) 2.0
set floorplan(west_strip) 20.0
set floorplan(east_strip) 18.0
set floorplan(checksum_channel) 10.0
set floorplan(tap_distance) 25
set floorplan(placed_utilization_limit) 0.72

# Pins
set pins(horizontal_layer) M4
set pins(vertical_layer) M5
set pins(edge_keepout) 10.0

# Scan flop swap, by drive strength
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Power grid
set pdn(rail_width) 0.018
set pdn(strap_m5) {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
set pdn(strap_m8) {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn(strap_m9) {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn(macro_m5) {width 0.12 spacing 0.072 pitch 2.4 offset 1.2}
set pdn(cut_pitch) 0.114

# Placement
set place(density) 0.70
set place(seed) 1
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7*}
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
