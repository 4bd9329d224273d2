# Scan chains stitched by location, sourced by the placement after its first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Flops by domain. The second stage of a synchronizer follows its first, so
# that the first stage drives nothing but the second.
set domain_flops(clk) {}
set domain_flops(pclk) {}
set strangers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match $scan(second_stage) $name]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists domain_flops($source)]} {
        lappend strangers "$name ($source)"
        continue
    }
    lappend domain_flops($source) $inst
}
if {[llength $strangers]} {
    error "scan flops on no known clock: [lrange $strangers 0 9]"
}

proc with_second_stages {flops} {
    global block scan
    set order {}
    foreach inst $flops {
        lappend order $inst
        set name [$inst getName]
        if {[string match $scan(first_stage) $name]} {
            set second [$block findInst [string map {stage1 stage2} $name]]
            if {$second eq "NULL"} {
                error "no second stage for the synchronizer flop $name"
            }
            lappend order $second
        }
    }
    return $order
}

# Serpentine through a set of flops: bands of one row height, alternating in x
proc serpentine {flops upward} {
    global dbu
    set band [expr {round(2 * 0.27 * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Shift data must not race between branches of the tree, so within a chain
# the flops behind one clock gate stay together. Core chains are stripes of
# equal count from west to east, and each gate's flops in a stripe are taken
# as a serpentine, north and south by turns.
proc by_gate {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    set upward 1
    foreach gate [lsort [dict keys $groups]] {
        lappend order {*}[serpentine [dict get $groups $gate] $upward]
        set upward [expr {!$upward}]
    }
    return $order
}

# A synchronizer's first stage counts twice in a stripe, for the second
# stage that follows it
set core_chains [expr {$scan(chains) - 1}]
set by_x [lsort -integer -index 0 [lmap inst $domain_flops(clk) {list [lindex [location $inst] 0] $inst}]]
proc chain_weight {inst} {
    expr {[string match $::scan(first_stage) [$inst getName]] ? 2 : 1}
}
set total 0
foreach item $by_x {
    incr total [chain_weight [lindex $item 1]]
}
set taken 0
foreach item $by_x {
    set inst [lindex $item 1]
    lappend stripe([expr {$taken * $core_chains / $total}]) $inst
    incr taken [chain_weight $inst]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set chain_flops($chain) [with_second_stages [by_gate $stripe($chain)]]
}
set chain_flops($core_chains) [with_second_stages [by_gate $domain_flops(pclk)]]

# Stitching. SDFH has only QN, so each flop's QN drives the next SI and the
# shift data inverts at every stage; the chain listing gives each flop's
# position for the shift simulation.
set listing [open $::env(REPORTS)/scan_chains.txt w]
puts $listing "# chain position instance: every stage inverts (QN drives the next SI)"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $chain_flops($chain) {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $net
        }
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    # scan_out's driver takes the chain's end in place of the constant
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] has no buffer to take the chain's end"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    puts "Scan chain $chain: $position flops"
}
close $listing

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {!$loads} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}
