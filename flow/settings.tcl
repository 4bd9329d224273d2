# Layout settings by stage

set design $::env(TOP)
# The one-lane block ebu64 holds the same units one level down, under u_ebu
set unit_prefix [dict get {ebu {} ebu64 u_ebu.} $design]
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
set floorplan(utilization) 0.63
if {$design eq "ebu"} {
    set floorplan(aspect) 1.55
    # Die width and height in um, fixed at RTL freeze from the frozen netlist's
    # area at 63% utilization and an aspect ratio of 1.55
    set floorplan(die) {300.726 195.480}
} else {
    # The one-lane block keeps the macro field and narrows only the group
    # channels, so its width follows from the channel and its height from 63%.
    # The die below was derived so at RTL freeze, from the frozen netlist.
    set floorplan(channel) 19.0
    set floorplan(die) {294.786 190.620}
}
set floorplan(core_margin) 2.16
set floorplan(macro_halo) 2.0
set floorplan(stack_gap) 1.08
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

# Scan chains: 15 on clk and the last on pclk. The reset synchronizers stay
# plain flops off the chains, and a synchronizer's first stage is always
# followed by its second.
set scan(chains) 16
set scan(off_chain) ${unit_prefix}u_reset_sync_*
set scan(first_stage) {*.u_sync_*.stage1*}
set scan(second_stage) {*.u_sync_*.stage2*}
# Once the tree is built, each chain is ordered again by clock arrival,
# gate by gate from late to early and, within a gate, leaf by leaf from
# early to late. Gates or leaves whose slow-corner arrivals lie within these bands
# in ps are taken nearest first, which keeps the chain short.
set scan(gate_band) 10
set scan(leaf_band) 5

# Power grid
set pdn(rail_width) 0.018
# The group channels draw the most current per area, and at M5 straps every
# 10.8 um and M8 straps every 21.6 um they saw a static drop of 62 mV (8.9%).
set pdn(strap_m5) {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set pdn(strap_m8) {width 1.6 spacing 1.0 pitch 10.8 offset 5.4}
set pdn(strap_m9) {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set pdn(macro_m5) {width 0.12 spacing 0.072 pitch 2.4 offset 1.2}
set pdn(cut_pitch) 0.114
set pdn(stack_rows) 4

# Spare cells, in islands placed after global placement and fixed from then
# on. One island holds the cells below, all RVT, and a tie-low cell that
# ties every input of the island, flop clocks included.
set spares(prefix) spare
set spares(island) {
    SDFHx1_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
}
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(rows) 3
# Every logic cell must have every cell of an island within this Manhattan
# distance in um. The cover is planned on 1 um bins of the placeable area,
# so a cell's centre may lie up to the margin from its bin's.
set spares(reach) 25.0
set spares(margin) 1.0
# Islands first beside the units that hold most of the control logic, then
# wherever the cover needs one. A unit's island stands at the candidate
# nearest its anchor: the centroid of the unit's cells, or for loads, of the
# registers named by the patterns that the unit's registers reach through
# logic. The checker's result is gated in front of the output's error
# registers, and the window's grants meet the bank address stage.
set spares(units) [lmap unit {u_apb u_errlog u_check u_issue} {string cat $unit_prefix $unit}]
set spares(anchor,${unit_prefix}u_apb) cells
set spares(anchor,${unit_prefix}u_errlog) cells
set spares(anchor,${unit_prefix}u_check) [list loads ${unit_prefix}u_out.error*]
set spares(anchor,${unit_prefix}u_issue) [list loads ${unit_prefix}u_bank* ${unit_prefix}address_*]
# Candidate centres on this grid in um, and at least this far from a macro's halo
set spares(grid) 2.0
set spares(clearance) 1.5

# Slew repair. The SDC limits every pin to 227 ps, the SRAMs' table range.
# Sign-off's extraction read up to 27 ps (14%) more slew than the router's at
# the SRAM pins of release 1.2, so every repairing stage keeps 15% of the
# limit in hand, 193 ps.
set repair(slew_margin) 15

# Placement
set place(density) 0.70
set place(seed) 1
# The DC clock gates need up to 120 ps of enable setup at the slow corner,
# which the enables from the output port can't give, so the plain ones serve.
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}
set place(port_buffer) BUFx3_ASAP7_75t_SL
# Registers that stay in SLVT, see flow/slvt_registers.tcl. At ebu64 the
# skid's control registers join the lookup registers: lk_valid reaches
# write_index, used and ready through the input buffer and two gates, about
# 100 um from its pin, and their RVT flops took 34 ps of setup time where that
# path missed by 2.8 ps in the first full pass. ebu keeps release 2.0's list,
# under which it was signed off, with 48.8 ps of slack on that path at 709 ps.
set place(slvt_registers) [dict get [list \
    ebu [list u_lookup_in.data*] \
    ebu64 [lmap register {data* write_index* used* ready*} {string cat u_ebu.u_lookup_in. $register}]] $design]
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7

# Clock tree and its repair, times in ps
set cts(max_slew) 50
set cts(max_skew) 25
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(macro_clock_pin) clk
set cts(macro_lead_levels) 1
set cts(lead_gates) [list ${unit_prefix}u_group*.u_clock_gate_skid*.u_icg ${unit_prefix}u_checksum.u_clock_gate_skid*.u_icg]
set cts(lead_levels) 1
# Most that a moved gate's registers may come ahead of the mean arrival at
# the slow corner on the clock tree stage's estimates, in ps: the limit of
# 33.35 ps (5% of the 1.5 GHz grade's period) less the 11.4 ps that routing
# and sign-off's extraction moved the skid entries' arrival on release 1.4's
# trial layouts
set cts(lead_bound) 22
# Most that a gate's registers may come after the mean at the slow corner on
# the clock tree stage's estimates, in ps, before its branch goes to SLVT:
# the limit of 33.35 ps less the 13 ps by which group 0's partial sum
# registers ended later on a routed layout of release 1.4 than on these
# estimates (sign-off read one 35.9 ps after the mean there)
set cts(late_bound) 20
set cts(setup_margin) 5
# Hold slack that every hold repair aims at, at the fast corner. The repairs
# stop at it, and sign-off's extraction read hold up to 3.4 ps below the
# router's on release 1.4's first layouts (group 1's lane_sum into its
# accumulator), so it is that difference and 5 ps more.
set cts(hold_margin) 8
set cts(hold_uncertainty) 10
set cts(macro_hold_margin) 20

# Hold padding: the kit's delay cells, RVT, which the placement's bar on
# fractional drives would otherwise exclude
set hold(cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# An end that the repair leaves short gets cells of its own, up to this
# many, each the first of the list whose fast-corner delay in ps (with a
# small load) covers what the end still needs. The small buffers come first,
# as they cost setup the least at the slow corner.
set hold(mend_tries) 3
# Lookup inputs padded first with small SLVT buffers, one at a time while
# their hold slack at the fast corner lies below the margin and their setup
# slack at the slow one keeps this much (ps)
set hold(port_pads) [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59} {string cat lk_data\[ $bit \]}]
set hold(port_pad_cell) BUFx2_ASAP7_75t_SL
set hold(port_pad_setup) 0
set hold(port_pad_tries) 4
# Inputs whose cone to the first registers the hold repair may not resize.
# At ebu64 the ECO round's repair slowed lk_valid's input buffer from
# BUFx3 SLVT to BUFx2 RVT to pad the skid's ready flop for hold, and took
# write_index from +16.7 ps of setup to -6.7 ps. Such an end gets delay cells
# of its own instead (the mend step below), as far as its setup allows. ebu
# keeps release 2.0's repair.
set hold(guarded_inputs) [dict get {ebu {} ebu64 {lk_valid}} $design]
# Setup in ps that such an input's first registers keep while they take pad
# cells of their own: sign-off read that path 3.9 ps above the router at
# ebu64's first full pass, and closure asks for 5 ps at sign-off
set hold(guarded_setup) 10
# Scan inputs whose first registers take the hold margin below, in ps, at
# the fast corner. At ebu64's closed point of release 2.1 sign-off read
# scan_in[1] into the head u_out.out_tag[7] at +2.5 ps where the router read
# +11.1 ps: the head hangs alone on a BUFx4 at the end of a 38 fF clock
# wire, which sign-off's extraction made 11.5 ps slower. ebu keeps release
# 2.0's repair.
set hold(scan_inputs) [dict get {ebu {} ebu64 {scan_in*}} $design]
set hold(scan_input_margin) 20
set hold(mend_cells) {10 BUFx2_ASAP7_75t_L 14 BUFx2_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 27 HB3xp67_ASAP7_75t_R 35 HB4xp67_ASAP7_75t_R}

# Routing: signals on M2 to M7, with M1 for pin access only
set route(adjustments) {M2 0.4 M3-M7 0.15}
set route(setup_margin) 0
set route(bottom_layer) M2
set route(top_layer) M7
set route(end_iteration) 64
# Cut resistances in ohms for extraction, the platform's figures, which the
# technology LEF lacks. Sign-off's extraction sets the same values.
set route(cut_ohms) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route(physical_cells) {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database. Sign-off's extraction reads the long-wire
# paths up to 14.5 ps below the router's own slack (the output gate's enable
# from out_ready, the result slots), so the ECO repairs to that difference
# and 10 ps more.
set eco(setup_margin) 25
# Hold repair may take setup down to this slack. The lookup valid input
# reaches the skid register's control through two gates behind an input
# buffer, and the repair slowed that shared buffer to pad one branch for
# hold, which left the other at +1.8 ps of setup with no margin kept. With
# 20 ps kept, hold ends at +3 ps on the same inputs.
set eco(hold_setup_margin) 20

# Vt recovery on the routed database of the ECO stage, times in ps. Cells move
# up in Vt class, SLVT to LVT to RVT, in place, where every path through them
# keeps the guard band: setup at the slow corner, hold at the fast one.
# Sign-off read group 3's accumulate path 15.1 ps below the router, so the
# setup guard is that difference and 17 ps more, which leaves such a path
# within 5 ps of release 1.3's signed-off 21.9 ps.
set recover(setup_guard) 32
# The bound on the crossings between the clocks keeps this much more in
# hand. With the guard alone, the log snapshot's crossing ended at +33.8 ps
# at the router and +41.3 ps at sign-off, against +47.6 ps in release 1.3.
set recover(crossing_margin) 10
set recover(hold_guard) 8
# Slew limit of the swaps' check in ps: the SDC's 227 ps less the repair's
# margin of 15%, so that no swap takes a pin over what the repair left
set recover(max_slew) 193
# Left alone besides clock network cells, taps, fillers and macros: the
# reset synchronizers, the spares, the output port buffers and the lookup
# port registers (SLVT for their setup time, see placement). The placer
# put the buffer of out_valid 110 um from its pin, and at LVT its slew there
# was over the check's limit.
set recover(keep) [list ${unit_prefix}u_reset_sync_* spare_* output* {*}$place(slvt_registers)]
# Growth of a cell's delay when it moves up to the class, with the slower
# slew it hands on: the slow libraries give 19% from SLVT to LVT and 27%
# from LVT to RVT for the cell alone
set recover(delay_growth) {LVT 0.25 RVT 0.35}
# Share of a path's slack above the guard band that one round may spend, the
# most cells swapped in one round, and the most rounds for each class
set recover(budget_share) 0.35
set recover(batch) 4000
set recover(max_rounds) 40
# Swaps of one cell to one class that the check may take back before the cell stays
set recover(tries) 3
# A path is charged with the swapped cells on it, on its nets, and those
# driving its cells' inputs up to this many levels back, whose slew it takes on
set recover(side_depth) 2
# Slack lost that the checks forgive on endpoints already under the guard
# band. Flops swapped on a clock leaf change its load, and so the capture
# clock of other endpoints on it, which the charge does not follow: one
# accumulator endpoint moved by 0.07 ps so.
set recover(tolerance) 0.2
# Vt mix limits of the specification, in percent of the logic cells
set recover(slvt_max) 35
set recover(rvt_min) 30
# Held cells' worst paths named in the report, and the worst endpoints whose
# paths are searched for them
set recover(report_paths) 30
set recover(report_endpoints) 2000
