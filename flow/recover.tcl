# Vt recovery on the closed database of the ECO stage, in place
#
# Cells on one path share its slack, so each round gives a path's cells only a
# share of what lies above the guard band, and a check takes back the swaps
# that broke setup, hold, slew, capacitance or fanout.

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
set_dont_use $place(dont_use)
set reports $::env(REPORTS)

# The constraints are read after extraction, as sign-off reads them, so that
# the port budgets count from the mean arrival of the routed tree
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition $recover(max_slew) [current_design]
# The crossings between clk and pclk are bounded by one core period, and the
# error log's snapshot by one pclk period. The swaps keep
# recover(crossing_margin) more of each bound in hand than the guard band
# elsewhere, so the bounds are read that much tighter in this session, the
# verdict included.
set crossing_bound [expr {[get_property [get_clocks clk] period] - $recover(crossing_margin)}]
set snapshot_bound [expr {[get_property [get_clocks pclk] period] - $recover(crossing_margin)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $snapshot_bound -ignore_clock_latency -from [get_cells ${unit_prefix}u_errlog.snap_*] -to [get_clocks pclk]

set start_time [clock milliseconds]
set setup_guard $recover(setup_guard)
set hold_guard $recover(hold_guard)
set tolerance $recover(tolerance)
set block [ord::get_db_block]
set db [ord::get_db]

# Vt class of a master by its suffix, and the master of the same cell in another class
set vt_suffix {SLVT _ASAP7_75t_SL LVT _ASAP7_75t_L RVT _ASAP7_75t_R}
set vt_order {SLVT LVT RVT}
proc vt_of {master} {
    foreach {vt suffix} $::vt_suffix {
        if {[string match *$suffix $master]} {
            return $vt
        }
    }
    return ""
}
proc master_in {master vt} {
    set from [dict get $::vt_suffix [vt_of $master]]
    return "[string range $master 0 end-[string length $from]][dict get $::vt_suffix $vt]"
}
proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}
# The database's name of a timer instance, since the timer drops the escapes
# of the brackets in names such as g_element\[9\]
proc instance_key {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
        return [get_full_name $inst]
    }
    return [$db_inst getName]
}
proc is_physical {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Numbers from the timer: a slack or arrival that is no finite number reads as empty
proc finite {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return $value
    }
    return ""
}

# Cells and their classes, taps and fillers apart, from the database
proc class_counts {} {
    set counts {SLVT 0 LVT 0 RVT 0}
    set physical 0
    set macros 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set name [$master getName]
        if {[is_physical $name]} {
            incr physical
            continue
        }
        dict incr counts [vt_of $name]
    }
    return [list $counts $physical $macros]
}

# Pins that break a slew, capacitance or fanout limit, by kind
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set violators {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*max (slew|capacitance|fanout)\s*$} $line -> word]} {
            set kind $word
        } elseif {$kind ne "" && [regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin]} {
            dict set violators "$kind $pin" 1
        }
    }
    return $violators
}

# Endpoints under a slack, with their worst path's slack: setup at the slow
# corner (max), hold at the fast corner (min)
proc endpoints_under {min_max corner limit} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -slack_max $limit \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
            dict set ends $endpoint $slack
        }
    }
    return $ends
}

proc figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set limits [limit_violators]
    set kinds {slew 0 capacitance 0 fanout 0}
    foreach key [dict keys $limits] {
        dict incr kinds [lindex $key 0]
    }
    lassign [class_counts] counts physical macros
    return [dict create \
        setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
        hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
        hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
        limits $limits slew [dict get $kinds slew] capacitance [dict get $kinds capacitance] \
        fanout [dict get $kinds fanout] counts $counts physical $physical macros $macros]
}

proc write_figures {path title figures} {
    set out [open $path w]
    puts $out "$title, times in ps"
    puts $out [format "setup WNS (slow)      %10.2f" [dict get $figures setup_wns]]
    puts $out [format "setup TNS (slow)      %10.2f" [dict get $figures setup_tns]]
    puts $out [format "hold WNS (fast)       %10.2f" [dict get $figures hold_wns]]
    puts $out [format "hold TNS (fast)       %10.2f" [dict get $figures hold_tns]]
    foreach kind {slew capacitance fanout} {
        puts $out [format "max %-12s violators %6d" $kind [dict get $figures $kind]]
    }
    set counts [dict get $figures counts]
    set logic [tcl::mathop::+ {*}[dict values $counts]]
    puts $out "logic cells by Vt class (taps and fillers left out, [dict get $figures physical] of them; [dict get $figures macros] macros):"
    foreach vt $::vt_order {
        set count [dict get $counts $vt]
        puts $out [format "  %-5s %8d %6.1f%%" $vt $count [expr {$logic ? 100.0 * $count / $logic : 0}]]
    }
    puts $out [format "  %-5s %8d" all $logic]
    close $out
}

# The cells the stage may swap: no clock tree cell, no tap, filler or macro,
# none of recover(keep), nothing dont_touch, and only cells whose master
# exists in the next class. Registers are swapped and timed like other cells.
# The clock buffers, inverters and gates (every cell that drives a clock net)
# stay, because the tree's skew and insertion delay were balanced with them.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

# Clock tree cells, and the registers of each clock net (its sinks that
# drive no clock net)
set register_clock {}
set clock_loads {}
set tree_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tree_cells [[$iterm getInst] getName] 1
        }
    }
}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![dict exists $tree_cells $name] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend register_clock $name [$net getName]
            dict lappend clock_loads [$net getName] $name
        }
    }
}

# The port budgets count from the clock arrival at one register pin for each
# clock, the pin of each output's worst path. The registers on that pin's
# clock net stay, because their clock pin load moves every port's budget.
set reference_nets {}
foreach path_end [find_timing_paths -path_delay max -corner slow -to [all_outputs] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {[catch {get_property $path_end endpoint_clock_pin} pin] || $pin eq "" || $pin eq "NULL"} {
        continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [dict exists $register_clock [instance_key $inst]]} {
        foreach net [dict get $register_clock [instance_key $inst]] {
            dict set reference_nets $net 1
        }
    }
}
set left_alone {clock_tree 0 reference 0 keep 0 dont_touch 0 no_master 0}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [is_physical $master_name]} {
        continue
    }
    set vt [vt_of $master_name]
    if {$vt eq "" || $vt eq "RVT"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $tree_cells $name]} {
        dict incr left_alone clock_tree
        continue
    }
    set clock_pins {}
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $clock_nets [$net getName]]} {
            lappend clock_pins $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin
        }
    }
    set beside_reference 0
    if {[dict exists $register_clock $name]} {
        foreach net [dict get $register_clock $name] {
            if {[dict exists $reference_nets $net]} {
                set beside_reference 1
            }
        }
    }
    if {$beside_reference} {
        dict incr left_alone reference
        continue
    }
    set kept 0
    foreach pattern $recover(keep) {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {$kept} {
        dict incr left_alone keep
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr left_alone dont_touch
        continue
    }
    if {[$db findMaster [master_in $master_name RVT]] eq "NULL" ||
        ($vt eq "SLVT" && [$db findMaster [master_in $master_name LVT]] eq "NULL")} {
        dict incr left_alone no_master
        continue
    }
    dict set cells $name [dict create original $master_name master $master_name \
        outputs [get_pins $outputs] inputs [get_pins $inputs] clock [get_pins -quiet $clock_pins]]
}

# Worst setup slack through a cell, over its outputs, and its own delay on
# that path: the output's arrival less that of the input with the worst slack.
# A register's setup check at its data inputs counts too, and its own delay
# runs from its clock pin.
proc cell_timing {name} {
    set slack ""
    set out_arrival ""
    foreach pin [dict get $::cells $name outputs] {
        set value [finite [get_property $pin slack_max]]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
            set out_arrival [finite [get_property $pin arrival_max]]
        }
    }
    set in_slack ""
    set in_arrival ""
    foreach pin [dict get $::cells $name inputs] {
        set value [finite [get_property $pin slack_max]]
        if {$value ne "" && ($in_slack eq "" || $value < $in_slack)} {
            set in_slack $value
            set in_arrival [finite [get_property $pin arrival_max]]
        }
    }
    set clock [dict get $::cells $name clock]
    if {$clock ne ""} {
        if {$in_slack ne "" && ($slack eq "" || $in_slack < $slack)} {
            set slack $in_slack
        }
        set in_arrival [finite [get_property [lindex $clock 0] arrival_max]]
    }
    set delay 1.0
    if {$out_arrival ne "" && $in_arrival ne ""} {
        set delay [expr {max(1.0, $out_arrival - $in_arrival)}]
    }
    return [list $slack $delay]
}

proc swap {name master} {
    if {![replace_cell $name $master]} {
        error "replace_cell $name $master failed"
    }
    dict set ::cells $name master $master
}

# Cells swapped in this round that a path touches, nearest first: on the
# path; else on its nets, driving its cells' inputs, or registers on the
# clock net of its launch or capture register, whose clock pin load moves
# the clock edge; and so on up to recover(side_depth) levels back, since a
# cell's output slew is the worst over all its inputs
proc drivers_of {inst} {
    set found {}
    foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set driver_inst [get_cells -quiet -of_objects $driver]
            if {$driver_inst ne ""} {
                lappend found $driver_inst
            }
        }
    }
    return $found
}
proc clock_mates {path_end} {
    set pins [list [get_property $path_end startpoint]]
    if {![catch {get_property $path_end endpoint_clock_pin} pin] && $pin ne "" && $pin ne "NULL"} {
        lappend pins $pin
    }
    set names {}
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
            continue
        }
        set name [instance_key $inst]
        if {[dict exists $::register_clock $name]} {
            foreach net [dict get $::register_clock $name] {
                lappend names {*}[dict get $::clock_loads $net]
            }
        }
    }
    return $names
}
proc touching {path_end batch} {
    set seen {}
    set level {}
    set loads {}
    set mates [clock_mates $path_end]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne "" && ![dict exists $seen [instance_key $inst]]} {
            dict set seen [instance_key $inst] 1
            lappend level $inst
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach other [get_pins -quiet -of_objects $net] {
                set inst [get_cells -quiet -of_objects $other]
                if {$inst ne ""} {
                    lappend loads $inst
                }
            }
        }
    }
    for {set depth 0} {$depth <= $::recover(side_depth)} {incr depth} {
        set names {}
        foreach inst $level {
            set name [instance_key $inst]
            if {[dict exists $batch $name]} {
                lappend names $name
            }
        }
        if {$depth == 1} {
            foreach name $mates {
                if {[dict exists $batch $name]} {
                    lappend names $name
                }
            }
        }
        if {$names ne {}} {
            return [lsort -unique $names]
        }
        set wider $loads
        foreach inst $level {
            lappend wider {*}[drivers_of $inst]
        }
        set next {}
        foreach inst $wider {
            set name [instance_key $inst]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                lappend next $inst
            }
        }
        set level $next
        set loads {}
    }
    return {}
}

# The check after a round: the cells of the round whose swap broke a rule,
# by the rule. First setup through the swapped cells themselves: a cell whose
# worst path fell under the guard band. Once none does, the endpoints: one
# that fell under the guard band, or further under it if it was there before,
# setup at the slow corner and hold at the fast one, charged to the round's
# cells nearest its worst path. Then the limits: a pin that breaks a limit it
# kept before, charged to the round's cells on its net and to those driving
# the inputs of its net's driver.
proc check_round {batch} {
    global setup_guard hold_guard tolerance base_setup base_hold base_limits
    set broken {}
    set unexplained 0
    # Setup through the swapped cells: cells on one path share its slack, so
    # only as many of them go back as are likely to give the lost slack back
    set groups {}
    dict for {name info} $batch {
        lassign [cell_timing $name] slack
        if {$slack ne "" && $slack < $setup_guard - $tolerance} {
            dict lappend groups [format %.4f $slack] [list $name [dict get $info delta]]
        }
    }
    dict for {key members} $groups {
        set deficit [expr {$setup_guard - $key}]
        set given 0.0
        foreach member [lsort -real -decreasing -index 1 [lsort -index 0 $members]] {
            lassign $member name delta
            dict set broken $name setup
            set given [expr {$given + $delta}]
            if {$given >= 1.5 * $deficit} {
                break
            }
        }
    }
    if {[dict size $broken]} {
        return [list $broken 0]
    }
    foreach {min_max corner guard base rule} [list max slow $setup_guard $base_setup setup \
                                                  min fast $hold_guard $base_hold hold] {
        foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -slack_max [expr {$guard - $tolerance}] \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {[dict exists $base $endpoint] && $slack >= [dict get $base $endpoint] - $tolerance} {
                continue
            }
            set names [touching $path_end $batch]
            if {$names eq {}} {
                incr unexplained
            }
            foreach name $names {
                if {![dict exists $broken $name]} {
                    dict set broken $name $rule
                }
            }
        }
    }
    dict for {key -} [limit_violators] {
        if {[dict exists $base_limits $key]} {
            continue
        }
        set pin [get_pins -quiet [lindex $key 1]]
        set suspects {}
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                foreach other [get_pins -quiet -of_objects $net] {
                    set inst [get_cells -quiet -of_objects $other]
                    if {$inst eq ""} {
                        continue
                    }
                    lappend suspects [instance_key $inst]
                    if {[get_property $other direction] eq "output"} {
                        foreach driver [drivers_of $inst] {
                            lappend suspects [instance_key $driver]
                        }
                    }
                }
            }
        }
        set charged 0
        foreach name $suspects {
            if {[dict exists $batch $name]} {
                set charged 1
                if {![dict exists $broken $name]} {
                    dict set broken $name [lindex $key 0]
                }
            }
        }
        if {!$charged} {
            incr unexplained
        }
    }
    return [list $broken $unexplained]
}

# Before
set before [figures]
write_figures $reports/recover_before.txt "Before Vt recovery" $before
set base_setup [endpoints_under max slow [expr {$setup_guard - $tolerance}]]
set base_hold [endpoints_under min fast [expr {$hold_guard - $tolerance}]]
set base_limits [dict get $before limits]

set log [open $reports/recover_rounds.txt w]
puts $log "Vt recovery rounds: setup guard $setup_guard ps (slow), hold guard $hold_guard ps (fast)"
puts $log [format "%-12s %5s %9s %9s %7s %7s %8s %8s %8s %7s" step round eligible swapped kept \
               undone "setup" "hold" "limits" "time s"]

set swaps {}
set undone_by {}
set rejected {}
set held_reason {}
foreach {from to} {SLVT LVT LVT RVT} {
    set growth [dict get $recover(delay_growth) $to]
    set step "$from->$to"
    dict set swaps $step 0
    for {set round 1} {$round <= $recover(max_rounds)} {incr round} {
        # Slack and added delay of each cell still at the lower class
        set groups {}
        set eligible 0
        foreach name [lsort [dict keys $cells]] {
            if {[vt_of [dict get $cells $name master]] ne $from ||
                ([dict exists $rejected "$step $name"] && [dict get $rejected "$step $name"] >= $recover(tries))} {
                continue
            }
            lassign [cell_timing $name] slack delay
            set delta [expr {$growth * $delay}]
            if {$slack eq ""} {
                dict set held_reason $name "untimed"
                continue
            }
            if {$slack < $setup_guard + $delta} {
                dict set held_reason $name [expr {$slack < $setup_guard ? "under guard" : "no room"}]
                continue
            }
            incr eligible
            dict lappend groups [format %.4f $slack] [list $name $delta]
        }
        # Each path's share of its slack above the guard band, to the cells
        # that add the least delay first
        set chosen {}
        foreach key [lsort -real -decreasing [dict keys $groups]] {
            set budget [expr {$recover(budget_share) * ($key - $setup_guard)}]
            set spent 0.0
            foreach member [lsort -real -index 1 [lsort -index 0 [dict get $groups $key]]] {
                lassign $member name delta
                if {$spent + $delta <= $budget || ($spent == 0.0 && $delta <= $key - $setup_guard)} {
                    lappend chosen [list $name $delta]
                    set spent [expr {$spent + $delta}]
                }
            }
        }
        set chosen [lrange $chosen 0 [expr {$recover(batch) - 1}]]
        if {$chosen eq {}} {
            break
        }
        set batch {}
        foreach member $chosen {
            lassign $member name delta
            dict set batch $name [dict create delta $delta]
            swap $name [master_in [dict get $cells $name master] $to]
            dict unset held_reason $name
        }
        set undone 0
        set by_rule {setup 0 hold 0 limits 0}
        while {1} {
            lassign [check_round $batch] broken unexplained
            if {[dict size $broken] == 0} {
                break
            }
            dict for {name rule} $broken {
                swap $name [master_in [dict get $cells $name master] $from]
                dict unset batch $name
                dict incr rejected "$step $name"
                dict set held_reason $name "undone ($rule)"
                dict incr undone_by "$step $rule"
                dict incr by_rule [expr {$rule in {setup hold} ? $rule : "limits"}]
                incr undone
            }
        }
        dict incr swaps $step [dict size $batch]
        puts $log [format "%-12s %5d %9d %9d %7d %7d %8d %8d %8d %7s" $step $round $eligible [llength $chosen] \
                       [dict size $batch] $undone [dict get $by_rule setup] [dict get $by_rule hold] \
                       [dict get $by_rule limits] [elapsed]]
        flush $log
        if {$unexplained} {
            puts $log "  $unexplained violations touch no cell of the round"
        }
    }
}
close $log

# The end state, timed in full from a new extraction
extract_parasitics -for_timing
set after [figures]

# A new limit violation that the rounds' checks did not charge to a swap
# shows only in the full timing: the swapped cells on its net, and those
# driving its driver, go back to the class they came in with.
set late_undone 0
for {set pass 0} {$pass < 3} {incr pass} {
    set suspects {}
    dict for {key -} [dict get $after limits] {
        if {[dict exists $base_limits $key]} {
            continue
        }
        set object [get_pins -quiet [lindex $key 1]]
        if {$object eq ""} {
            set object [get_ports -quiet [lindex $key 1]]
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
            set inst [get_cells -quiet -of_objects $other]
            if {$inst eq ""} {
                continue
            }
            lappend suspects [instance_key $inst]
            if {[get_property $other direction] eq "output"} {
                foreach driver [drivers_of $inst] {
                    lappend suspects [instance_key $driver]
                }
            }
        }
    }
    set taken 0
    foreach name [lsort -unique $suspects] {
        if {[dict exists $cells $name] && [dict get $cells $name master] ne [dict get $cells $name original]} {
            swap $name [dict get $cells $name original]
            incr taken
        }
    }
    if {!$taken} {
        break
    }
    incr late_undone $taken
    set after [figures]
}
write_figures $reports/recover_after.txt "After Vt recovery" $after

# Swaps by class, cell for cell against the ECO database
set moves {}
set held {}
dict for {name info} $cells {
    set from [vt_of [dict get $info original]]
    set to [vt_of [dict get $info master]]
    if {$from ne $to} {
        dict incr moves "$from->$to"
        if {[dict get $info clock] ne ""} {
            dict incr moves "register $from->$to"
        }
    }
    if {$to ne "RVT"} {
        set reason "no room"
        if {[dict exists $held_reason $name]} {
            set reason [dict get $held_reason $name]
        }
        dict incr held "$to $reason"
    }
}
set out [open $reports/recover_swaps.txt w]
puts $out "Vt recovery swaps, cell for cell against the database read in"
puts $out "setup guard band $setup_guard ps at the slow corner, hold guard band $hold_guard ps at the fast corner"
puts $out "cells by class move (registers among them in the second column):"
foreach move {SLVT->LVT SLVT->RVT LVT->RVT} {
    set count 0
    set registers 0
    if {[dict exists $moves $move]} {
        set count [dict get $moves $move]
    }
    if {[dict exists $moves "register $move"]} {
        set registers [dict get $moves "register $move"]
    }
    puts $out [format "  %-10s %7d %7d" $move $count $registers]
}
puts $out "swaps made in each step (a cell may take both):"
dict for {step count} $swaps {
    puts $out [format "  %-10s %7d" $step $count]
}
puts $out "swaps taken back by the check, by step and rule:"
foreach key [lsort [dict keys $undone_by]] {
    puts $out [format "  %-20s %7d" $key [dict get $undone_by $key]]
}
puts $out "swaps taken back after the full timing, for new limit violations: $late_undone"
puts $out "SLVT and LVT cells left alone: [dict get $left_alone clock_tree] driving clock nets (clock buffers, inverters\
    and gates), [dict get $left_alone reference] registers beside the ports' clock reference pins\
    ([dict size $reference_nets] clock nets), [dict get $left_alone keep] of recover(keep), [dict get $left_alone dont_touch] dont_touch,\
    [dict get $left_alone no_master] without a master in a higher class"
puts $out "swappable cells still at SLVT or LVT, by why they stay (for LVT, why they did not go on to RVT):"
foreach key [lsort [dict keys $held]] {
    puts $out [format "  %-28s %7d" $key [dict get $held $key]]
}
puts $out "  (untimed: no setup path at the slow corner in this mode; under guard: path below the guard band;"
puts $out "   no room: the path cannot take the cell's added delay; undone: the check took the swap back)"
puts $out "run time [elapsed] s"
close $out

# The worst paths of the cells held at a low class: cells on one worst path
# share its slack, so the largest groups name the paths that stopped most swaps
set groups {}
dict for {name info} $cells {
    if {[vt_of [dict get $info master]] eq "RVT"} {
        continue
    }
    lassign [cell_timing $name] slack
    if {$slack eq ""} {
        continue
    }
    dict lappend groups [format %.4f $slack] $name
}
set held_count 0
set ranked {}
dict for {key names} $groups {
    incr held_count [llength $names]
    lappend ranked [list $key [llength $names] [lindex [lsort $names] 0] $names]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -real -index 0 $ranked]]
set stops {}
foreach group [lrange $ranked 0 [expr {$recover(report_paths) - 1}]] {
    lassign $group key count name names
    set pin [lindex [dict get $cells $name outputs] 0]
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1] 0]
    set classes {SLVT 0 LVT 0}
    foreach member $names {
        dict incr classes [vt_of [dict get $cells $member master]]
    }
    if {$path_end eq ""} {
        continue
    }
    lappend stops [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
        [get_property $path_end slack] [dict get $classes SLVT] [dict get $classes LVT]]
}
# The same cells by the worst endpoints: each held cell counts once, at the
# worst of these endpoints whose worst path runs through it
set by_endpoint {}
set counted {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $recover(report_endpoints) \
                      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set classes {SLVT 0 LVT 0}
    foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
            continue
        }
        set name [instance_key $inst]
        if {[dict exists $cells $name] && ![dict exists $counted $name]} {
            set vt [vt_of [dict get $cells $name master]]
            if {$vt ne "RVT"} {
                dict set counted $name 1
                dict incr classes $vt
            }
        }
    }
    if {[dict get $classes SLVT] + [dict get $classes LVT]} {
        lappend by_endpoint [list $endpoint [get_property $path_end slack] [dict get $classes SLVT] [dict get $classes LVT]]
    }
}
# Most held cells first, worst slack first among equals (lsort keeps the order of equals)
set by_endpoint [lsort -integer -decreasing -index 4 [lmap row $by_endpoint {
    list {*}$row [expr {[lindex $row 2] + [lindex $row 3]}]
}]]

set out [open $reports/recover_stops.txt w]
puts $out "Worst paths that kept cells at a low Vt class after recovery: the $recover(report_paths) paths that hold the most"
puts $out "cells, at the slow corner, with the cells whose worst path each is (slack in ps)"
set listed 0
foreach stop $stops {
    incr listed [expr {[lindex $stop 3] + [lindex $stop 4]}]
}
puts $out "$listed of the $held_count timed swappable cells left at SLVT or LVT have their worst path among these"
puts $out [format "%8s %6s %6s  %-50s %s" slack SLVT LVT endpoint startpoint]
foreach stop $stops {
    lassign $stop endpoint startpoint slack slvt lvt
    puts $out [format "%8.2f %6d %6d  %-50s %s" $slack $slvt $lvt $endpoint $startpoint]
}
puts $out ""
puts $out "The same cells on the worst paths of the $recover(report_endpoints) worst endpoints at the slow corner, each cell"
puts $out "counted once at the worst of them: [dict size $counted] cells; the $recover(report_paths) endpoints with the most"
puts $out [format "%8s %6s %6s  %s" slack SLVT LVT endpoint]
foreach row [lrange $by_endpoint 0 [expr {$recover(report_paths) - 1}]] {
    lassign $row endpoint slack slvt lvt
    puts $out [format "%8.2f %6d %6d  %s" $slack $slvt $lvt $endpoint]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/recover_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/recover_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_limits.txt

# The verdict: setup and hold no worse than the guard bands allow, endpoint for
# endpoint; no new slew, capacitance or fanout violation; the Vt mix within limits
set failures {}
set offenders {}
foreach {min_max corner guard base rule} [list max slow $setup_guard $base_setup setup min fast $hold_guard $base_hold hold] {
    set worse 0
    set worst ""
    dict for {endpoint slack} [endpoints_under $min_max $corner [expr {$guard - $tolerance}]] {
        if {[dict exists $base $endpoint] && $slack >= [dict get $base $endpoint] - $tolerance} {
            continue
        }
        set read_in [expr {[dict exists $base $endpoint] ? [format %.2f [dict get $base $endpoint]] : "-"}]
        lappend offenders [format "  %-5s %8s %8.2f  %s" $rule $read_in $slack $endpoint]
        incr worse
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $endpoint $slack]
        }
    }
    if {$worse} {
        lappend failures [format "%s: %d endpoints fell under the %g ps guard band or further under it, the worst %s at %.2f ps" \
                              $rule $worse $guard {*}$worst]
    }
}
if {[dict get $after setup_wns] < min([dict get $before setup_wns], $setup_guard) - $tolerance} {
    lappend failures [format "setup WNS %.2f ps at the slow corner, under the guard band of %g ps and the %.2f ps read in" \
                          [dict get $after setup_wns] $setup_guard [dict get $before setup_wns]]
}
if {[dict get $after hold_wns] < min([dict get $before hold_wns], $hold_guard) - $tolerance} {
    lappend failures [format "hold WNS %.2f ps at the fast corner, under the guard band of %g ps and the %.2f ps read in" \
                          [dict get $after hold_wns] $hold_guard [dict get $before hold_wns]]
}
set new_limits {}
dict for {violation -} [dict get $after limits] {
    if {![dict exists $base_limits $violation]} {
        lappend new_limits $violation
    }
}
if {$new_limits ne {}} {
    lappend failures "[llength $new_limits] new limit violations, the first: [lindex $new_limits 0]"
}
set counts [dict get $after counts]
set logic [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SLVT] / $logic}]
set rvt [expr {100.0 * [dict get $counts RVT] / $logic}]
if {$slvt > $recover(slvt_max)} {
    lappend failures [format "SLVT is %.1f%% of the logic cells, above %g%%" $slvt $recover(slvt_max)]
}
if {$rvt < $recover(rvt_min)} {
    lappend failures [format "RVT is %.1f%% of the logic cells, below %g%%" $rvt $recover(rvt_min)]
}
set out [open $reports/recover_check.txt w]
foreach failure $failures {
    puts $out "FAIL $failure"
    puts "FAIL $failure"
}
if {$offenders ne {}} {
    puts $out "endpoints under the guard band: rule, slack read in and after (ps), endpoint"
    puts $out [join $offenders "\n"]
}
if {$failures eq {}} {
    puts $out [format "PASS setup WNS %.2f ps, hold WNS %.2f ps, no new limit violations, SLVT %.1f%%, RVT %.1f%% of logic cells" \
                   [dict get $after setup_wns] [dict get $after hold_wns] $slvt $rvt]
}
close $out
puts "Vt recovery: [elapsed] s"
if {$failures ne {}} {
    exit 1
}

# Slew against the SDC's own limit, which the swaps' check tightened
read_sdc $::env(SDC)
set handle [open $reports/recover_after.txt a]
puts $handle "max slew violations at the SDC's limit [sta::max_slew_violation_count]"
close $handle

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $route(physical_cells) $::env(NETLIST_OUT)
