# Release 1.1 ECO: the CTRL register and its synchronizer on the recovered database of release 1.0.1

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
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_before_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_before_${corner}_hold.txt
}

proc inst {name} {
    global block
    set found [$block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin_net {name pin} {
    set net [[[inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin has no net"
    }
    return $net
}

proc location {inst} {
    $inst getLocation
}

# The copy of a net nearest to a point: the net itself or one that a chain
# of buffers drives from it. A port's own net is never taken, since every
# port that switches meets a buffer first.
proc nearest_copy {net x y} {
    set best ""
    set best_distance 1e18
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set port [expr {[llength [$current getBTerms]] > 0}]
        foreach iterm [$current getITerms] {
            set cell [$iterm getInst]
            lassign [location $cell] cell_x cell_y
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {!$port && [$iterm isInputSignal] && $distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
                set output [$cell findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no buffered copy of [$net getName]"
    }
    return $best
}

proc port_net {port x y} {
    global block
    nearest_copy [[$block findBTerm $port] getNet] $x $y
}

# New cells and nets, with every cell's pins given as pin net pairs
set added {}
set added_nets {}

proc new_net {name} {
    global block added_nets
    set net [odb::dbNet_create $block $name]
    lappend added_nets $name
    return $net
}

proc new_cell {name master pins} {
    global db block added
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "could not create $name ($master)"
    }
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    lappend added $cell
    return $cell
}

# A register's D input moves from its old next state to the cell that takes it
proc take_d {register} {
    set d_pin [[inst $register] findITerm D]
    set old [$d_pin getNet]
    $d_pin disconnect
    return $old
}

# Anchors of the change
set pslverr {u_apb.pslverr_q$_SDFF_PP0_}
set prdata0 {u_apb.prdata_q[0]$_SDFF_PP0_}
set pready {u_apb.pready_q$_SDFF_PP0_}
set mismatch {u_check.mismatch$_DFF_P_}
set apb_reset {u_reset_sync_apb.u_bypass}
lassign [location [inst $pready]] apb_x apb_y
lassign [location [inst $prdata0]] read_x read_y
lassign [location [inst $mismatch]] check_x check_y

# Edits between an incremental global route's start and end, so that only
# the nets they touch lose their wires
global_route -start_incremental

# Address decode of CTRL at 0x008
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [port_net "apb_paddr\[$bit\]" $apb_x $apb_y]
}
set address_high [new_net eco_ctrl_address_high]
set address_low [new_net eco_ctrl_address_low]
set address_zero [new_net eco_ctrl_address_zero]
set address_ctrl [new_net eco_ctrl_address]
set address_other [new_net eco_ctrl_address_n]
new_cell eco_ctrl_decode_high_or OR5x1_ASAP7_75t_R [list A $address(11) B $address(10) C $address(9) D $address(8) E $address(7) Y $address_high]
new_cell eco_ctrl_decode_low_or OR5x1_ASAP7_75t_R [list A $address(6) B $address(5) C $address(4) D $address(2) E $address(1) Y $address_low]
new_cell eco_ctrl_decode_zero_nor NOR3x1_ASAP7_75t_R [list A $address_high B $address_low C $address(0) Y $address_zero]
new_cell eco_ctrl_decode_nand NAND2x1_ASAP7_75t_R [list A $address_zero B $address(3) Y $address_other]
new_cell eco_ctrl_decode_and AND2x2_ASAP7_75t_R [list A $address_zero B $address(3) Y $address_ctrl]

# APB controls. pready_q has only QN, so pready is made again.
set select [port_net apb_psel $apb_x $apb_y]
set enable [port_net apb_penable $apb_x $apb_y]
set write [port_net apb_pwrite $apb_x $apb_y]
set write_data [port_net {apb_pwdata[0]} $apb_x $apb_y]
set preset [nearest_copy [pin_net $apb_reset Y] $apb_x $apb_y]
set ready [new_net eco_ctrl_pready]
new_cell eco_ctrl_pready_inv INVx1_ASAP7_75t_R [list A [pin_net $pready QN] Y $ready]

# CTRL: set by the APB reset, written at the end of an access phase. The
# register has only QN, which holds CHECK_ENABLE inverted.
set ctrl_write [new_net eco_ctrl_write]
set ctrl_hold [new_net eco_ctrl_hold]
set ctrl_next [new_net eco_ctrl_next]
set ctrl_n [new_net eco_ctrl_n]
set ctrl [new_net eco_ctrl]
new_cell eco_ctrl_write_and AND5x1_ASAP7_75t_R [list A $select B $enable C $write D $ready E $address_ctrl Y $ctrl_write]
new_cell eco_ctrl_hold_nor NOR2x1_ASAP7_75t_R [list A $ctrl_write B $ctrl_n Y $ctrl_hold]
new_cell eco_ctrl_next_ao AO211x2_ASAP7_75t_R [list A1 $ctrl_write A2 $write_data B $ctrl_hold C $preset Y $ctrl_next]
set ctrl_register [new_cell {u_apb.check_enable_q$_SDFFE_PP1P_} SDFHx1_ASAP7_75t_R \
    [list CLK [pin_net $pready CLK] D $ctrl_next SE [pin_net $pready SE] QN $ctrl_n]]
# It also drives the long wire to the synchronizer, so it is a size up
new_cell eco_ctrl_out_inv INVx3_ASAP7_75t_R [list A $ctrl_n Y $ctrl]

# Read data bit 0 gains CHECK_ENABLE at 0x008. The old next state is zero at
# that address, so an OR after it is enough.
set read_free [new_net eco_ctrl_read_free]
set read_block [new_net eco_ctrl_read_block]
set read_ctrl [new_net eco_ctrl_read]
set read_next [new_net eco_ctrl_prdata0_next]
new_cell eco_ctrl_read_free_nand NAND2x1_ASAP7_75t_R [list A $enable B $ready Y $read_free]
new_cell eco_ctrl_read_block_or OR3x1_ASAP7_75t_R [list A $write B $preset C $ctrl_n Y $read_block]
new_cell eco_ctrl_read_nor NOR2x1_ASAP7_75t_R [list A $read_block B $address_other Y $read_ctrl]
set prdata0_old [take_d $prdata0]
new_cell eco_ctrl_prdata0_ao AO31x2_ASAP7_75t_R [list A1 $select A2 $read_free A3 $read_ctrl B $prdata0_old Y $read_next]
[[inst $prdata0] findITerm D] connect $read_next

# No error response at 0x008: the old next state of pslverr_q is cut there
set pslverr_next [new_net eco_ctrl_pslverr_next]
set pslverr_old [take_d $pslverr]
new_cell eco_ctrl_pslverr_and AND2x2_ASAP7_75t_R [list A $pslverr_old B $address_other Y $pslverr_next]
[[inst $pslverr] findITerm D] connect $pslverr_next

# Synchronizer beside the compare register, on its clock leaf
set sync1_n [new_net eco_check_enable_sync1_n]
set sync1 [new_net eco_check_enable_sync1]
set sync2_n [new_net eco_check_enable_sync2_n]
set stage1 [new_cell {u_check.u_sync_enable.stage1$_DFF_P_} SDFHx1_ASAP7_75t_R \
    [list CLK [pin_net $mismatch CLK] D $ctrl SE [pin_net $mismatch SE] QN $sync1_n]]
new_cell eco_check_enable_sync1_inv INVx1_ASAP7_75t_R [list A $sync1_n Y $sync1]
set stage2 [new_cell {u_check.u_sync_enable.stage2$_DFF_P_} SDFHx1_ASAP7_75t_R \
    [list CLK [pin_net $mismatch CLK] D $sync1 SE [pin_net $mismatch SE] QN $sync2_n]]

# The compare result is gated after its register, where the path to the
# result sets has over 200 ps of slack; the D input had 30. The buffer that
# the result's QN drives first keeps the scan link, and its functional
# branch takes the gate, which ORs the inverted result and copy.
set result_buffer [[[inst $mismatch] findITerm QN] getNet]
set functional {}
foreach iterm [$result_buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend functional $iterm
    }
}
set result_driver [[lindex $functional 0] getInst]
if {[llength $functional] != 1 || ![string match BUF* [[$result_driver getMaster] getName]]} {
    error "the compare result does not drive one buffer besides its scan link"
}
set result_net [[$result_driver findITerm Y] getNet]
set result_gated [new_net eco_check_error_n]
set loads {}
foreach iterm [$result_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
    }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $result_gated
}
new_cell eco_check_error_or OR2x2_ASAP7_75t_R [list A $result_net B $sync2_n Y $result_gated]

# Placement targets: the APB cells beside the response registers, the read
# term beside prdata_q[0], the synchronizer beside the compare register
set target {}
foreach cell $added {
    set name [$cell getName]
    if {[string match u_check.* $name] || [string match eco_check_* $name]} {
        dict set target $name [list $check_x $check_y]
    } elseif {$name in {eco_ctrl_read_free_nand eco_ctrl_read_block_or eco_ctrl_read_nor eco_ctrl_prdata0_ao}} {
        dict set target $name [list $read_x $read_y]
    } else {
        dict set target $name [list $apb_x $apb_y]
    }
}

# Free sites are those under fillers. Each new cell replaces a run of
# adjacent fillers of exactly its width, the nearest to its target, so no
# other cell moves and no filler is added.
set fillers {}
foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[lsearch -exact $route(fillers) [$master getName]] < 0} {
        continue
    }
    lassign [$cell getLocation] x y
    dict lappend fillers $y [list $x [$master getWidth] $cell]
}
foreach y [dict keys $fillers] {
    dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}

set removed_fillers {}
proc place_on_fillers {cell x y} {
    global fillers removed_fillers dbu
    set width [[$cell getMaster] getWidth]
    set best {}
    set best_cost 1e18
    set rows [lmap row_y [dict keys $fillers] {list [expr {abs($row_y - $y)}] $row_y}]
    foreach row_y [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}] {
        set row_cost [expr {abs($row_y - $y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        set row [dict get $fillers $row_y]
        set count [llength $row]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $row $first] start
            set cost [expr {$row_cost + abs($start + $width / 2 - $x)}]
            if {$cost >= $best_cost} {
                continue
            }
            set end $start
            set last $first
            while {$last < $count && $end < $start + $width} {
                lassign [lindex $row $last] filler_x filler_width
                if {$filler_x != $end} {
                    break
                }
                set end [expr {$end + $filler_width}]
                incr last
            }
            if {$end == $start + $width} {
                set best [list $row_y $first [expr {$last - 1}] $start]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no run of fillers fits [$cell getName]"
    }
    lassign $best row_y first last start
    set row [dict get $fillers $row_y]
    set orient [[lindex $row $first 2] getOrient]
    foreach item [lrange $row $first $last] {
        set filler [lindex $item 2]
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set fillers $row_y [lreplace $row $first $last]
    $cell setOrient $orient
    $cell setLocation $start $row_y
    $cell setPlacementStatus PLACED
}

foreach cell $added {
    lassign [dict get $target [$cell getName]] x y
    place_on_fillers $cell $x $y
}

# Scan chains: each flop's SI traced back through buffers and inverters to
# the flop or port that feeds it
proc scan_source {flop} {
    global block
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "the scan input of [$flop getName] comes from no flop or port"
}

proc trace_chains {} {
    global block scan
    set next {}
    set heads {}
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]] || [[$flop findITerm SI] getNet] eq "NULL"} {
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

proc distance {a b} {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The flops after X in its chain: X's successor takes its scan input from the
# last of them. The first and last new flops are listed.
proc insert_after {chains chain position first last} {
    global relinked
    set order [lindex $chains $chain]
    if {$position + 1 < [llength $order]} {
        set after [lindex $order [expr {$position + 1}]]
        set link [[$after findITerm SI] getNet]
        [$after findITerm SI] disconnect
        [$first findITerm SI] connect $link
        [$after findITerm SI] connect [[$last findITerm QN] getNet]
        lappend relinked $after
    } else {
        error "no insertion at the end of chain $chain"
    }
}

proc chain_lengths {chains} {
    lmap order $chains {llength $order}
}

set relinked {}
set chains [trace_chains]
set lengths [chain_lengths $chains]
puts "Scan chains before: $lengths"
set core_chains [expr {$scan(chains) - 1}]

# The new flop goes after the nearest flop of its clock in the shortest
# chains, so that shift data does not race between branches of the tree
proc nearest_link {chains candidates flop} {
    set group [clock_group $flop]
    set best {}
    set best_distance 1e18
    foreach chain $candidates {
        set order [lindex $chains $chain]
        set count [llength $order]
        for {set position 0} {$position + 1 < $count} {incr position} {
            set before [lindex $order $position]
            set after [lindex $order [expr {$position + 1}]]
            if {[clock_group $before] ne $group || [clock_group $after] ne $group} {
                continue
            }
            set d [distance $before $flop]
            if {$d < $best_distance} {
                set best [list $chain $position]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "no chain link of clock $group for [$flop getName]"
    }
    return $best
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set candidates {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {[lindex $lengths $chain] == $shortest} {
        lappend candidates $chain
    }
}
lassign [nearest_link $chains $candidates $stage1] sync_chain sync_position
insert_after $chains $sync_chain $sync_position $stage1 $stage2
[$stage2 findITerm SI] connect $sync1_n
puts "Synchronizer after [[lindex $chains $sync_chain $sync_position] getName] in chain $sync_chain"

lassign [nearest_link $chains [list $core_chains] $ctrl_register] ctrl_chain ctrl_position
insert_after $chains $ctrl_chain $ctrl_position $ctrl_register $ctrl_register
puts "CTRL after [[lindex $chains $ctrl_chain $ctrl_position] getName] in chain $ctrl_chain"

# The pair makes its chain two longer, so one of its flops moves to another
# of the shortest chains: the flop and place that add the least wire, with
# the same clock behind its old and new neighbours
set chains [trace_chains]
set lengths [chain_lengths $chains]
set from_order [lindex $chains $sync_chain]
set best {}
set best_cost 1e18
foreach chain $candidates {
    if {$chain == $sync_chain} {
        continue
    }
    set to_order [lindex $chains $chain]
    set by_group {}
    for {set position 0} {$position + 1 < [llength $to_order]} {incr position} {
        set before [lindex $to_order $position]
        set after [lindex $to_order [expr {$position + 1}]]
        if {[clock_group $before] eq [clock_group $after]} {
            dict lappend by_group [clock_group $before] $position
        }
    }
    for {set position 1} {$position + 1 < [llength $from_order]} {incr position} {
        set flop [lindex $from_order $position]
        if {$flop in [list $stage1 $stage2]} {
            continue
        }
        set previous [lindex $from_order [expr {$position - 1}]]
        set following [lindex $from_order [expr {$position + 1}]]
        set group [clock_group $flop]
        if {[clock_group $previous] ne $group || [clock_group $following] ne $group || ![dict exists $by_group $group]} {
            continue
        }
        set saved [expr {[distance $previous $flop] + [distance $flop $following] - [distance $previous $following]}]
        foreach to_position [dict get $by_group $group] {
            set before [lindex $to_order $to_position]
            set after [lindex $to_order [expr {$to_position + 1}]]
            set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after] - $saved}]
            if {$cost < $best_cost} {
                set best [list $position $chain $to_position]
                set best_cost $cost
            }
        }
    }
}
if {$best eq ""} {
    error "no flop of chain $sync_chain can move to another chain"
}
lassign $best position to_chain to_position
set flop [lindex $from_order $position]
set following [lindex $from_order [expr {$position + 1}]]
set incoming [[$flop findITerm SI] getNet]
set outgoing [[$following findITerm SI] getNet]
set to_after [lindex $chains $to_chain [expr {$to_position + 1}]]
set to_link [[$to_after findITerm SI] getNet]
foreach pin [list [$following findITerm SI] [$flop findITerm SI] [$to_after findITerm SI]] {
    $pin disconnect
}
[$following findITerm SI] connect $incoming
[$flop findITerm SI] connect $to_link
[$to_after findITerm SI] connect $outgoing
lappend relinked $following $flop $to_after
puts "Moved [$flop getName] from chain $sync_chain to chain $to_chain, after [[lindex $chains $to_chain $to_position] getName]"

set chains [trace_chains]
set lengths [chain_lengths $chains]
puts "Scan chains after: $lengths"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "the clk chains differ by more than one flop: $core_lengths"
}

global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/ctrl_drc.rpt -droute_end_iter $route(end_iteration)
check_placement

# Timing after the change, with the scan enable free so that the shift
# paths into the new scan inputs are timed too
extract_parasitics -for_timing
read_sdc $::env(SDC)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_after_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1 > $reports/ctrl_after_${corner}_hold.txt
}

# Paths through the change, the shift paths into the relinked scan inputs
# with the scan enable free
set changed_pins {}
foreach cell $added {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
            lappend changed_pins "[$cell getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach name [list $pslverr $prdata0] {
    lappend changed_pins "$name/D"
}
foreach iterm $loads {
    lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach flop $relinked {
    lappend changed_pins "[$flop getName]/SI"
}
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to [get_pins $changed_pins] -group_path_count 10 \
        -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $reports/ctrl_paths_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -to [get_pins $changed_pins] -group_path_count 10 \
        -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $reports/ctrl_paths_${corner}_hold.txt
}
set_case_analysis 0 [get_ports scan_en]
set outputs {}
foreach cell $added {
    if {![string match SDFH* [[$cell getMaster] getName]]} {
        lappend outputs "[$cell getName]/Y"
    }
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 > $reports/ctrl_through_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -through [get_pins $outputs] -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 > $reports/ctrl_through_${corner}_hold.txt
}

# Record of the change
set record [open $reports/ctrl_record.txt w]
puts $record "added [llength $added]"
foreach cell $added {
    lassign [location $cell] x y
    puts $record "  [$cell getName] [[$cell getMaster] getName] [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}
puts $record "fillers removed [llength $removed_fillers]"
foreach name $removed_fillers {
    puts $record "  $name"
}
puts $record "nets added [llength $added_nets]"
puts $record "chains [join $lengths { }]"
close $record

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $route(physical_cells) $::env(NETLIST_OUT)
