# Release 1.2.1 ECO: FORCE_MISMATCH from spare cells, wires and vias only, on the recovered database of release 1.2

source flow/settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_before_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_before_${corner}_hold.txt
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc find_net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net of the start and the cell that must drive it
proc driven_net {name master} {
    set net [find_net $name]
    set iterm [driver $net]
    if {$iterm eq "" || ![string match $master [[[$iterm getInst] getMaster] getName]]} {
        error "net $name is not driven by $master in $::env(DB_IN)"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# Nets of the start that the new logic reads or drives
#
# The APB decode is flat in the netlist, so its nets go by their names in
# release 1.2's recovered database, which make rebuilds byte for byte. Each
# is checked by the cell that drives it, and the equivalence check proves the
# result against the patched RTL.
set write_access [driven_net _031296_ AND4x1_*]
set address_ctrl [driven_net _047722_ INVx1_*]
set address_other [driven_net _047721_ OR3x1_*]
set apb_running [driven_net net13638 INVx1_*]
set read_blocked [driven_net _062887_ NAND2x1_*]
set write_data [find_net {apb_pwdata[1]}]
if {[llength [$write_data getBTerms]] != 1 || [llength [$write_data getITerms]] != 0} {
    error "apb_pwdata\[1\] is not an unread port in $::env(DB_IN)"
}

# Read data bit 1: its register, and the old next state, which is zero at 0x008
set prdata1 [inst {u_apb.prdata_q[1]$_SDFF_PP0_}]
set prdata1_log [driven_net [[[$prdata1 findITerm D] getNet] getName] AND2x2_*]

# The compare result: the gate that ORs its inverted copy with the inverted
# CHECK_ENABLE copy, found from the synchronizer's last stage
set enable_stage2 [inst {u_check.u_sync_enable.stage2$_DFF_P_}]
set error_gate ""
foreach iterm [[[$enable_stage2 findITerm QN] getNet] getITerms] {
    if {[string match OR2x* [[[$iterm getInst] getMaster] getName]]} {
        set error_gate [$iterm getInst]
    }
}
if {$error_gate eq ""} {
    error "no OR gate of the compare result and CHECK_ENABLE"
}
set error_enable_pin [[[$enable_stage2 findITerm QN] getNet] getName]
foreach pin {A B} {
    if {[[[$error_gate findITerm $pin] getNet] getName] ne $error_enable_pin} {
        set mismatch_pin [$error_gate findITerm $pin]
    }
}
set mismatch_n [$mismatch_pin getNet]

# Spare islands: the cells that are still tied, by island and kind
set islands [dict create]
foreach cell [$block getInsts] {
    if {![regexp "^$spares(prefix)_(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$cell getName] -> island kind]} {
        continue
    }
    set tied 1
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
            [[$iterm getNet] getName] ne "$spares(prefix)_${island}_lo"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend islands $island $kind $cell
    }
}
puts "Spare islands found: [dict size $islands]"

# The island nearest to a point that still has every kind asked for
proc take_island {x y kinds} {
    global islands
    set best ""
    set best_distance 1e18
    dict for {island cells} $islands {
        set free [dict create]
        foreach {kind cell} $cells {
            dict lappend free $kind $cell
        }
        set ok 1
        foreach kind $kinds {
            if {![dict exists $free $kind] || [llength [dict get $free $kind]] < [llength [lsearch -all $kinds $kind]]} {
                set ok 0
            }
        }
        if {!$ok} {
            continue
        }
        lassign [centre [lindex $cells 1]] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $best_distance} {
            set best $island
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no island has $kinds"
    }
    set taken {}
    set cells [dict get $islands $best]
    foreach kind $kinds {
        set position [lsearch -exact $cells $kind]
        lappend taken [lindex $cells [expr {$position + 1}]]
        set cells [lreplace $cells $position [expr {$position + 1}]]
    }
    dict set islands $best $cells
    puts "Island $best at [um $best_distance] um from ([um $x], [um $y]): [lmap cell $taken {$cell getName}]"
    return $taken
}

# Centroid of the cells on a list of nets, spares left out
proc centroid {nets} {
    set sx 0
    set sy 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[string match "$::spares(prefix)_*" [[$iterm getInst] getName]]} {
                continue
            }
            lassign [centre [$iterm getInst]] x y
            incr sx $x
            incr sy $y
            incr count
        }
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

global_route -start_incremental

# Wiring of a spare: every input leaves the island's tie net
set used {}
set new_nets {}
set touched {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

# A pin leaves its net, which may be an island's dont_touch tie net
proc release {iterm} {
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        return
    }
    lappend ::touched $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
}

proc wire_spare {cell role connections} {
    $cell setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$cell getName] has no pin $pin"
        }
        release $iterm
        $iterm connect $net
        lappend ::touched $net
    }
    $cell setDoNotTouch 1
    lappend ::used [list $cell $role]
}

# Move one input pin of an existing cell to another net
proc move_pin {iterm net} {
    release $iterm
    lappend ::touched $net
    $iterm connect $net
}

# APB island: the register, its next state, read data bit 1 and the
# inverter that drives the synchronizer
lassign [centroid [list $write_access $address_ctrl $address_other $apb_running $read_blocked $prdata1_log \
    [[$prdata1 findITerm D] getNet]]] apb_x apb_y
lassign [take_island $apb_x $apb_y {sdfhx1 nand2x1 oai21x1 aoi21x1 nor2x1 and2x2 or2x2 invx1 bufx2}] \
    force_register write_nand keep_oai next_aoi read_nor read_and read_or force_inverter hold_buffer

# FORCE_MISMATCH has only QN. Its next state is
#   ~((write_n & force_n) | (preset | ~(write_n | pwdata[1])))
# with write_n the NAND of the write access and the CTRL address, so that
# the APB reset clears it and a write of CTRL loads pwdata[1]. The port had
# no buffer, and straight from its pin through two gates the write data
# missed hold by 1.5 ps at the fast corner, so the spare buffer takes it first.
set force_n [new_net eco_force_n]
set force [new_net eco_force]
set write_data_held [new_net eco_force_pwdata1]
set write_n [new_net eco_force_write_n]
set keep_n [new_net eco_force_load_n]
set force_next [new_net eco_force_next]
wire_spare $write_nand write_enable [list A $write_access B $address_ctrl Y $write_n]
wire_spare $hold_buffer write_data_delay [list A $write_data Y $write_data_held]
wire_spare $keep_oai load_or_reset [list A1 $write_n A2 $write_data_held B $apb_running Y $keep_n]
wire_spare $next_aoi next_state [list A1 $write_n A2 $force_n B $keep_n Y $force_next]
wire_spare $force_inverter register_out [list A $force_n Y $force]

# Read data bit 1 ORs FORCE_MISMATCH in at 0x008, during a read's setup
# phase and out of reset, the terms that read_blocked and address_other lack
set read_select [new_net eco_force_read_select]
set read_value [new_net eco_force_read]
set prdata1_next [new_net eco_force_prdata1_next]
wire_spare $read_nor read_select [list A $read_blocked B $address_other Y $read_select]
wire_spare $read_and read_value [list A $read_select B $force Y $read_value]
wire_spare $read_or read_data [list A $prdata1_log B $read_value Y $prdata1_next]
move_pin [$prdata1 findITerm D] $prdata1_next

# Check island: the synchronizer and the gate on the compare result, which
# ANDs the inverted result with the inverted copy so that the old OR gate
# then gives the inverted error of (mismatch | force) & enable
lassign [centroid [list $mismatch_n [[$error_gate findITerm Y] getNet]]] check_x check_y
lassign [take_island $check_x $check_y {sdfhx1 sdfhx1 invx1 and2x2}] stage1 stage2 stage_inverter mask_and
set stage1_n [new_net eco_force_sync1_n]
set stage1_q [new_net eco_force_sync1]
set sync_n [new_net eco_force_sync_n]
set mismatch_mask [new_net eco_force_mismatch_n]
wire_spare $stage_inverter sync_stage1_out [list A $stage1_n Y $stage1_q]
wire_spare $mask_and error_mask [list A $mismatch_n B $sync_n Y $mismatch_mask]
move_pin $mismatch_pin $mismatch_mask

# Scan chains: each flop's SI traced back through buffers and inverters to
# the flop or port that feeds it
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq ""} {
            break
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            return $cell
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    error "the scan input of [$flop getName] comes from no flop or port"
}

proc trace_chains {} {
    global block scan spares
    set next {}
    set heads {}
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]] || [[$flop findITerm SI] getNet] eq "NULL"} {
            continue
        }
        if {[string match "$spares(prefix)_*" [[[$flop findITerm SI] getNet] getName]]} {
            continue
        }
        set source [scan_source $flop]
        if {[string match scan_in* $source]} {
            dict set heads $source $flop
        } else {
            dict set next $source $flop
        }
    }
    set chains {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set flop [dict get $heads "scan_in\[$chain\]"]
        set order {}
        while {1} {
            lappend order $flop
            if {![dict exists $next $flop]} {
                break
            }
            set flop [dict get $next $flop]
        }
        lappend chains $order
    }
    return $chains
}

# The clock behind a flop's leaf: the net's name after its leaf number
proc clock_group {flop} {
    regsub {^clknet_leaf_[0-9]+_} [[[$flop findITerm CLK] getNet] getName] {} group
    return $group
}

# The link of the given chains nearest to a cell whose two flops sit on
# leaves of the clock, the second's scan input straight on the first's QN.
# No synchronizer's first stage is split from its second.
proc nearest_link {chains candidates clock cell} {
    global scan
    set best {}
    set best_distance 1e18
    foreach chain $candidates {
        set order [lindex $chains $chain]
        for {set position 0} {$position + 1 < [llength $order]} {incr position} {
            set before [lindex $order $position]
            set after [lindex $order [expr {$position + 1}]]
            if {[clock_group $before] ne $clock || [clock_group $after] ne $clock} {
                continue
            }
            if {[string match $scan(first_stage) [$before getName]]} {
                continue
            }
            if {[[$after findITerm SI] getNet] ne [[$before findITerm QN] getNet]} {
                continue
            }
            set d [expr {[distance $before $cell] + [distance $after $cell]}]
            if {$d < $best_distance} {
                set best [list $chain $position]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "no chain link of clock $clock near [$cell getName]"
    }
    return $best
}

set chains [trace_chains]
set lengths [lmap order $chains {llength $order}]
puts "Scan chains before: $lengths"
set core_chains [expr {$scan(chains) - 1}]
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set candidates {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {[lindex $lengths $chain] == $shortest} {
        lappend candidates $chain
    }
}

# The new flops go into a link of their own clock, take the clock leaf and
# scan enable of the link's second flop, and that flop takes its scan input
# from the last new one. The pair of the synchronizer goes into one of the
# shortest clk chains, which then is as long as the longest.
proc join_chain {chains chain position flops} {
    set before [lindex $chains $chain $position]
    set after [lindex $chains $chain [expr {$position + 1}]]
    set link [[$before findITerm QN] getNet]
    set clock [[$after findITerm CLK] getNet]
    set enable [[$after findITerm SE] getNet]
    set previous $link
    foreach flop $flops {
        $flop setDoNotTouch 0
        foreach {pin net} [list CLK $clock SE $enable SI $previous] {
            set iterm [$flop findITerm $pin]
            release $iterm
            lappend ::touched $net
            $iterm connect $net
        }
        $flop setDoNotTouch 1
        set previous [[$flop findITerm QN] getNet]
    }
    move_pin [$after findITerm SI] $previous
    puts "Chain $chain: [lmap flop $flops {$flop getName}] after [$before getName], before [$after getName], clock [$clock getName]"
    return $clock
}

# Register outputs first, so that the chain can take them
foreach {flop net} [list $force_register $force_n $stage1 $stage1_n $stage2 $sync_n] {
    $flop setDoNotTouch 0
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] ne "NULL"} {
        error "[$flop getName] drives a net already"
    }
    $iterm connect $net
    lappend touched $net
}
wire_spare $force_register register [list D $force_next]
wire_spare $stage1 sync_stage1 [list D $force]
wire_spare $stage2 sync_stage2 [list D $stage1_q]

# The patched RTL's names of the three flops, for the equivalence check
set register_of [dict create register u_apb.force_mismatch_q sync_stage1 u_check.u_sync_force.stage1 \
    sync_stage2 u_check.u_sync_force.stage2]

lassign [nearest_link $chains [list $core_chains] pclk $force_register] apb_chain apb_position
set apb_clock [join_chain $chains $apb_chain $apb_position [list $force_register]]
lassign [nearest_link $chains $candidates clk $stage1] sync_chain sync_position
set sync_clock [join_chain $chains $sync_chain $sync_position [list $stage1 $stage2]]

set chains [trace_chains]
set lengths [lmap order $chains {llength $order}]
puts "Scan chains after: $lengths"

# Every net whose pins changed loses its wires and is routed again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets to route: [llength $touched], of which new: [llength $new_nets]"
global_route -end_incremental

detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/force_drc.rpt -droute_end_iter $route(end_iteration)
check_placement

# Timing on extracted wires, the port budgets from the routed tree
extract_parasitics -for_timing
read_sdc $::env(SDC)
report_worst_slack -max -digits 1 > $reports/force_wns.txt
report_tns -digits 1 >> $reports/force_wns.txt
report_worst_slack -min -digits 1 >> $reports/force_wns.txt
report_tns -min -digits 1 >> $reports/force_wns.txt
set outputs [lmap entry $used {
    set cell [lindex $entry 0]
    set pin [expr {[string match SDFH* [[$cell getMaster] getName]] ? "QN" : "Y"}]
    string cat [$cell getName] / $pin
}]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_func_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/force_func_${corner}_hold.txt
    report_checks -path_delay max -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/force_func_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $reports/force_func_${corner}_hold.txt
}
report_checks -path_delay max -corner slow -through [get_pins $outputs] -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/force_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/force_func_limits.txt

# Record of the spares taken: place, island, the cells and ports of the
# start that each one's functional pins join and how near and far they lie,
# and the clock leaf of each flop with the distance to the buffer that
# drives it
proc port_distance {cell bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [centre $cell] x y
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set record [open $::env(USED_OUT) w]
puts $record [join {instance master island role register x_um y_um joins nearest_um farthest_um clock_leaf leaf_buffer_um} \t]
foreach entry $used {
    lassign $entry cell role
    regexp "^$spares(prefix)_(\[0-9\]+)_" [$cell getName] -> island
    set joins {}
    set distances {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal] || \
            [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_cell [$other getInst]
            if {$other_cell eq $cell || [string match "$spares(prefix)_*" [$other_cell getName]] || \
                [[$other getMTerm] getName] in {SE SI}} {
                continue
            }
            lappend joins [$other_cell getName]
            lappend distances [distance $cell $other_cell]
        }
        foreach bterm [$net getBTerms] {
            lappend joins [$bterm getName]
            lappend distances [port_distance $cell $bterm]
        }
    }
    set nearest -
    set farthest -
    if {[llength $distances]} {
        set nearest [um [tcl::mathfunc::min {*}$distances]]
        set farthest [um [tcl::mathfunc::max {*}$distances]]
    }
    set leaf ""
    set leaf_distance ""
    if {[$cell findITerm CLK] ne "NULL"} {
        set leaf_net [[$cell findITerm CLK] getNet]
        set leaf [$leaf_net getName]
        set leaf_distance [um [distance $cell [[driver $leaf_net] getInst]]]
    }
    lassign [centre $cell] x y
    set register [expr {[dict exists $register_of $role] ? [dict get $register_of $role] : ""}]
    puts $record [join [list [$cell getName] [[$cell getMaster] getName] $island $role $register [um $x] [um $y] \
        [join [lsort -unique $joins] ,] $nearest $farthest $leaf $leaf_distance] \t]
}
close $record
set record [open $reports/force_nets.txt w]
foreach net $touched {
    puts $record [$net getName]
}
close $record

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $route(physical_cells) $::env(NETLIST_OUT)
