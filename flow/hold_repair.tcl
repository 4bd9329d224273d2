# Hold repair at every corner loaded, sourced after setup repair, which
# keeps the stage's setup margin (setup_margin) in hand.
# The scan enable is lifted from its constant while hold is repaired, so that
# the shift paths into SI get their hold cells too, and its own paths,
# constant in every mode, are left out. Hold into the SRAMs gets a wider
# margin, because their views are typical only.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins "[$inst getName]/$cts(macro_clock_pin)"
    }
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_clock_uncertainty -hold [expr {$cts(hold_uncertainty) + $cts(macro_hold_margin)}] [get_pins $macro_clock_pins]
source flow/slvt_registers.tcl

# A buffer that broke setup, taken out again
proc take_out {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $buffer]]
    set upstream [[$inst findITerm A] getNet]
    set inner [[$inst findITerm Y] getNet]
    foreach iterm [$inner getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
}

# Lookup inputs get small SLVT buffers before the repair, shared by both
# skid entries, as long as setup keeps hold(port_pad_setup). Their window
# between slow-corner setup and fast-corner hold is narrow. The delay cells
# cost about 2.6 times their fast-corner delay at the slow corner there, and
# hand on a slow edge that lengthens the entries' setup time. A small SLVT
# buffer costs about 1.7 times, with a sharp edge.
set block [ord::get_db_block]
foreach port_name $hold(port_pads) {
    set driver {}
    foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
        set driver [$iterm getInst]
    }
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend loads [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    for {set try 0} {$try < $hold(port_pad_tries)} {incr try} {
        set slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        if {$slack >= $cts(hold_margin)} {
            break
        }
        set buffer [insert_buffer -buffer_cell $hold(port_pad_cell) -load_pins $loads -buffer_name hold -net_name hold_net]
        if {[tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]] < $hold(port_pad_setup)} {
            take_out $buffer
            break
        }
    }
}

# Guarded inputs' cones, from the input buffer to the first registers, are
# held in place while the repair runs. The first registers' pins go into the
# dict that ends names.
proc input_cone {net depth ends} {
    upvar #0 $ends found_ends
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[$inst findITerm CLK] ne "NULL"} {
            dict set found_ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lappend found $inst {*}[input_cone [$output getNet] [expr {$depth - 1}] $ends]
    }
    return $found
}
set guarded {}
set guarded_ends [dict create]
foreach port_name $hold(guarded_inputs) {
    foreach inst [input_cone [[$block findBTerm $port_name] getNet] 8 guarded_ends] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend guarded $inst
        }
    }
    puts "hold repair: [llength $guarded] cells held on the cone of $port_name"
}

# Hold is padded with the kit's delay cells, which give up to two and a half
# times a small buffer's delay per cell and less area per ps. They serve
# hold alone. The tool's own options, if any, come from its hook file.
unset_dont_use $hold(cells)
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $setup_margin {*}$hold_repair_options

# The repair can leave an end whose net it shares with ends that have no
# setup slack to give, such as the two lookup skid entries behind one input.
# Such an end gets delay cells of its own, as long as its setup keeps the
# margin, and one that breaks it is taken out again. The first registers of a
# guarded input take the small SLVT pad cells of the lookup inputs, whose
# slow-corner cost per ps of hold is the lowest, down to their own setup margin.
proc hold_misses {margin} {
    with_output_to_variable report [list report_checks -path_delay min -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1 -format end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin slack] && $slack < $margin} {
            lappend pins $pin
        }
    }
    return $pins
}
foreach name [hold_misses $cts(hold_margin)] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set end_cells $hold(mend_cells)
    set end_setup $setup_margin
    if {[dict exists $guarded_ends [get_full_name $pin]]} {
        set end_cells [list 0 $hold(port_pad_cell)]
        set end_setup $hold(guarded_setup)
    }
    for {set try 0} {$try < $hold(mend_tries)} {incr try} {
        set need [expr {$cts(hold_margin) - [get_property $pin slack_min]}]
        if {$need <= 0} {
            break
        }
        foreach {delay cell} $end_cells {
            if {$delay >= $need} {
                break
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold -net_name hold_net]
        if {[get_property $pin slack_max] < $end_setup} {
            take_out $buffer
            break
        }
    }
}
# Scan inputs' first registers, the chains' heads, are padded to a margin of
# their own: a head can sit alone at the end of a long clock wire, where
# sign-off's extraction reads the capture clock later than the router does.
# Their setup budget is half a period, so the pads cost nothing there.
set scan_heads [dict create]
foreach bterm [$block getBTerms] {
    foreach pattern $hold(scan_inputs) {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            input_cone [$bterm getNet] 8 scan_heads
        }
    }
}
foreach name [dict keys $scan_heads] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    for {set try 0} {$try < $hold(mend_tries)} {incr try} {
        set need [expr {$hold(scan_input_margin) - [get_property $pin slack_min]}]
        if {$need <= 0} {
            break
        }
        foreach {delay cell} $hold(mend_cells) {
            if {$delay >= $need} {
                break
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold -net_name hold_net]
        if {[get_property $pin slack_max] < $setup_margin} {
            take_out $buffer
            break
        }
    }
}
set_dont_use $hold(cells)
foreach inst $guarded {
    $inst setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
