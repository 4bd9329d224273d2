# Scan chains ordered by clock arrival, sourced by the clock tree stage once the tree is timed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next element of a chain behind a net, through buffers and inverters: a
# scan flop's SI or a scan output port
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_net $inst] ne "NULL"} {
            lappend found {*}[chain_loads [output_net $inst]]
        }
    }
    return $found
}

# Chains as they stand. Each flop keeps the net that its scan output drives
# (its QN net, or the net behind a buffer or inverter on it), and the first
# flop's place takes the chain's head net from the scan input buffer.
set flops_on_chains 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set members {}
    set net [$head getNet]
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "scan chain $chain: [llength $loads] chain loads behind [$net getName]"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne [$tail getName]} {
                error "scan chain $chain ends on [$object getName]"
            }
            break
        }
        set input_net [[$object findITerm SI] getNet]
        if {[llength $members]} {
            dict set link [lindex $members end] $input_net
        } else {
            set chain_head($chain) $input_net
        }
        lappend members $object
        set net [[$object findITerm QN] getNet]
    }
    set tail_driver ""
    foreach iterm [[$tail getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail_driver [$iterm getInst]
        }
    }
    if {$tail_driver eq "" || [$tail_driver findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] has no buffer"
    }
    dict set link [lindex $members end] [[$tail_driver findITerm A] getNet]
    set chain_tail($chain) [$tail_driver findITerm A]
    set chain_members($chain) $members
    incr flops_on_chains [llength $members]
}

# Clock arrival at a flop, late at the slow corner
proc arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

# Clock nets from the port down to a net of the tree, and the nets that
# clock gates drive
set clock_paths [dict create]
set gated [dict create]
proc clock_path {net} {
    global clock_paths gated
    if {[dict exists $clock_paths $net]} {
        return [dict get $clock_paths $net]
    }
    set path [list $net]
    if {![llength [$net getBTerms]]} {
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm CLK]
                if {$input ne "NULL"} {
                    dict set gated $net 1
                } else {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "no clock port behind [$net getName]"
        }
        set path [concat [clock_path [$input getNet]] $path]
    }
    dict set clock_paths $net $path
    return $path
}

# Groups with their mean arrival and centre
proc groups {units key} {
    set members [dict create]
    foreach unit $units {
        dict lappend members [dict get $unit $key] $unit
    }
    set result {}
    dict for {name list} $members {
        set sum 0.0
        set x 0.0
        set y 0.0
        foreach unit $list {
            set sum [expr {$sum + [dict get $unit arrival]}]
            set x [expr {$x + [lindex [dict get $unit centre] 0]}]
            set y [expr {$y + [lindex [dict get $unit centre] 1]}]
        }
        set count [llength $list]
        lappend result [dict create members $list arrival [expr {$sum / $count}] \
            centre [list [expr {$x / $count}] [expr {$y / $count}]] path [dict get [lindex $list 0] path]]
    }
    return $result
}

# Next group: of those within the band of the latest (falling) or the
# earliest (rising) arrival left, the nearest
proc take {groups_name direction band} {
    global here
    upvar $groups_name groups
    set extreme ""
    foreach group $groups {
        set arrival [dict get $group arrival]
        if {$extreme eq "" || ($direction eq "falling" ? $arrival > $extreme : $arrival < $extreme)} {
            set extreme $arrival
        }
    }
    set best ""
    foreach group $groups {
        if {abs([dict get $group arrival] - $extreme) > $band} {
            continue
        }
        set gap [distance $here [dict get $group centre]]
        if {$best eq "" || $gap < $best_gap} {
            set best $group
            set best_gap $gap
        }
    }
    set groups [lsearch -all -inline -exact -not $groups $best]
    return $best
}

# Gates in the order of a walk down the tree above them, so that two gates
# next to each other share as much clock path as they can. Branches go by
# falling arrival.
proc upper_walk {gate_groups depth} {
    global scan
    set branches [dict create]
    set ends {}
    foreach gate $gate_groups {
        set path [dict get $gate path]
        if {[llength $path] == $depth + 1} {
            lappend ends $gate
        } else {
            dict lappend branches [lindex $path $depth] $gate
        }
    }
    set entries $ends
    dict for {net members} $branches {
        set sum 0.0
        set x 0.0
        set y 0.0
        set count 0
        foreach gate $members {
            set size [llength [dict get $gate members]]
            set sum [expr {$sum + $size * [dict get $gate arrival]}]
            set x [expr {$x + $size * [lindex [dict get $gate centre] 0]}]
            set y [expr {$y + $size * [lindex [dict get $gate centre] 1]}]
            incr count $size
        }
        lappend entries [dict create branch $members arrival [expr {$sum / $count}] \
            centre [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
    set order {}
    while {[llength $entries]} {
        set entry [take entries falling $scan(gate_band)]
        if {[dict exists $entry branch]} {
            lappend order {*}[upper_walk [dict get $entry branch] [expr {$depth + 1}]]
        } else {
            lappend order $entry
        }
    }
    return $order
}

set length_before 0.0
set length_after 0.0
set listing [open $::env(REPORTS)/scan_chains.txt w]
puts $listing "# chain position instance: every stage inverts (QN drives the next SI)"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set members $chain_members($chain)
    foreach bterm [$chain_head($chain) getBTerms] {
        set start [centre $bterm]
    }
    foreach iterm [$chain_head($chain) getITerms] {
        if {[$iterm isOutputSignal]} {
            set start [centre [$iterm getInst]]
        }
    }

    # Units: a flop, or a synchronizer's two stages together
    set units {}
    foreach inst $members {
        if {[string match $scan(second_stage) [$inst getName]]} {
            continue
        }
        set flops [list $inst]
        if {[string match $scan(first_stage) [$inst getName]]} {
            set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
            if {$second eq "NULL" || [lsearch -exact $members $second] < 0} {
                error "no second stage on chain $chain for [$inst getName]"
            }
            lappend flops $second
        }
        set leaf [[$inst findITerm CLK] getNet]
        set path [clock_path $leaf]
        while {[llength $path] > 1 && ![dict exists $gated [lindex $path end]]} {
            set path [lrange $path 0 end-1]
        }
        if {![dict exists $gated [lindex $path end]]} {
            set path [clock_path $leaf]
        }
        lappend units [dict create flops $flops leaf $leaf gate [lindex $path end] path $path \
            centre [centre $inst] exit [centre [lindex $flops end]] arrival [arrival $inst]]
    }

    # Gate by gate, from late gates to early ones, and within a gate from
    # its early leaves to its late ones. Two flops behind different gates
    # share little of their clock path, and the derate's pessimism on the
    # rest costs about 20 ps of hold at the fast corner on such a
    # link, so each gate's flops stay together and the link between two
    # gates runs from the latest flop of one to the earliest of the next.
    # A flop without a gate counts its clock leaf as its gate.
    set here $start
    set order {}
    foreach gate [upper_walk [groups $units gate] 0] {
        set leaf_groups [groups [dict get $gate members] leaf]
        while {[llength $leaf_groups]} {
            set leaf [take leaf_groups rising $scan(leaf_band)]
            set leaf_units [dict get $leaf members]
            while {[llength $leaf_units]} {
                set unit [lindex $leaf_units 0]
                foreach other $leaf_units {
                    if {[distance $here [dict get $other centre]] < [distance $here [dict get $unit centre]]} {
                        set unit $other
                    }
                }
                set leaf_units [lsearch -all -inline -exact -not $leaf_units $unit]
                lappend order {*}[dict get $unit flops]
                set here [dict get $unit exit]
            }
        }
    }
    if {[llength $order] != [llength $members]} {
        error "scan chain $chain: [llength $order] flops ordered of [llength $members]"
    }

    # Manhattan length from the head buffer through every flop to the tail buffer
    set end [centre [$chain_tail($chain) getInst]]
    foreach {sequence total} {members length_before order length_after} {
        set here $start
        foreach inst [set $sequence] {
            set $total [expr {[set $total] + [distance $here [centre $inst]]}]
            set here [centre $inst]
        }
        set $total [expr {[set $total] + [distance $here $end]}]
    }

    # Stitch again: every scan input is freed first, then each takes the
    # net of the flop before it
    foreach inst $members {
        [$inst findITerm SI] disconnect
    }
    set net $chain_head($chain)
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [dict get $link $inst]
        puts $listing "$chain $position [$inst getName]"
        incr position
    }
    $chain_tail($chain) disconnect
    $chain_tail($chain) connect $net
}
close $listing
puts [format "Scan chains ordered by clock arrival: %d flops, %.0f um before, %.0f um after (Manhattan, head to tail)" \
    $flops_on_chains $length_before $length_after]

estimate_parasitics -placement
