# One part of the read-back check of the hand-off views, in a fresh OpenROAD
# session; scripts/handoff_check.py runs each part and judges its log.
#
# PART=models: the technology LEF and the block's abstract, one mode's three
#   Liberty models each at its corner, and a one-instance wrapper (WRAPPER, top
#   WRAPPER_TOP) linked on them; then paths through the model at each corner,
#   with the mode's clocks (CLOCKS, name and period) and its inputs and
#   outputs on clk (INPUTS, OUTPUTS).
# PART=netlist: the netlist (NETLIST) on the kit's cells and macros (LEFS,
#   LIBS), linked; the mode's SDC (SDC) read; with SPEF, that SPEF read and
#   its annotation counted.
#
# Lines 'CHECK BEGIN name' and 'CHECK END name' bound the reading of the
# views, which must give no warning (the kit's own files are read outside); lines starting with FAIL are findings; 'FIGURE name value' are
# figures for the log.

set part $::env(PART)

proc begin {name} { puts "CHECK BEGIN $name" }
proc end {name} { puts "CHECK END $name" }
proc fail {text} { puts "FAIL $text" }

if {$part eq "models"} {
    set corners {slow typical fast}
    read_lef $::env(TECH_LEF)
    begin lef
    read_lef $::env(BLOCK_LEF)
    end lef
    begin liberty
    define_corners {*}$corners
    foreach corner $corners lib $::env(MODELS) {
        read_liberty -corner $corner $lib
    }
    end liberty
    begin link
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
    end link

    set block [ord::get_db_block]
    set instances [$block getInsts]
    if {[llength $instances] != 1} {
        fail "the wrapper has [llength $instances] instances, not one"
    }
    set instance [lindex $instances 0]
    set master [$instance getMaster]
    puts "FIGURE abstract [$master getName]: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
    set unconnected 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
    if {$unconnected} { fail "$unconnected signal pins of the abstract are left unconnected in the wrapper" }

    # Each corner's model times the block: clock to output and input to clock
    # exist, and the corners come in order
    begin timing
    foreach {clock period} $::env(CLOCKS) {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set timed_inputs [get_ports $::env(INPUTS)]
    set timed_outputs [get_ports $::env(OUTPUTS)]
    set_input_delay 0 -clock clk $timed_inputs
    set_output_delay 0 -clock clk $timed_outputs
    end timing
    puts "FIGURE timed [llength $timed_inputs] inputs and [llength $timed_outputs] outputs on clk"
    set previous ""
    foreach corner $corners {
        # Each search frees the paths of the one before: read them at once
        set paths [find_timing_paths -path_delay max -corner $corner -to $timed_outputs]
        set arrival [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]] : ""}]
        set inputs [find_timing_paths -path_delay max -corner $corner -from $timed_inputs]
        set slack [expr {[llength $inputs] ? [sta::time_sta_ui [[lindex $inputs 0] slack]] : ""}]
        if {$arrival eq "" || $slack eq ""} {
            fail "the $corner model has no path from clk to the outputs or from the inputs"
            continue
        }
        puts [format "FIGURE %s: latest output arrival %.1f ps, input slack %.1f ps" $corner $arrival $slack]
        if {$previous ne "" && $arrival >= $previous} {
            fail [format "the %s model's output arrival %.1f ps is no earlier than the slower corner's %.1f ps" $corner $arrival $previous]
        }
        set previous $arrival
    }
} elseif {$part eq "netlist"} {
    # The kit's own files, whose warnings are not the views' to mend
    foreach lef [concat [list $::env(TECH_LEF)] $::env(LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    begin link
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    end link
    puts "FIGURE netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

    begin sdc
    read_sdc $::env(SDC)
    end sdc
    foreach clock {clk pclk} {
        if {![llength [get_clocks -quiet $clock]]} { fail "the SDC makes no clock $clock" }
    }
    # Every input has a budget and every output too, no register lacks a
    # clock, no loop is left: check_setup says nothing. (Endpoints without a
    # check are not counted: the shift mode's case analysis leaves the
    # functional paths untimed, as the committed SDC does.)
    begin constraints
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    }
    # The spare flops' clock pins are on their island's tie-low net, so they
    # are the only registers that may lack a clock
    with_output_to_variable unclocked_text {
        check_setup -verbose -no_clock
    }
    end constraints
    if {[string trim $text] ne ""} {
        fail "check_setup on [file tail $::env(SDC)]: [string range [string map {\n { / }} [string trim $text]] 0 400]"
    }
    set spare_clocks 0
    set unclocked {}
    foreach line [split $unclocked_text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[regexp {^spare_[0-9]+_sdfhx1_[0-9]+/CLK$} $name] && [llength $net] && [regexp {^spare_[0-9]+_lo$} [get_full_name $net]]} {
            incr spare_clocks
        } else {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        fail "check_setup on [file tail $::env(SDC)]: [llength $unclocked] register pins without a clock, for example [lrange $unclocked 0 3]"
    }
    if {$spare_clocks} {
        puts "FIGURE [file tail $::env(SDC)]: $spare_clocks spare flop clock pins on their tie nets, without a clock"
    }

    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        begin spef
        read_spef $::env(SPEF)
        end spef
        # Drivers without parasitics are allowed only where nothing loads them
        # (a full adder's unused output, a leaf clock buffer left without
        # sinks): sign-off asks for every loaded net
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set unloaded 0
        set loaded {}
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
            set loads 0
            if {[llength $net]} {
                incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads} { lappend loaded $name } else { incr unloaded }
        }
        regexp {Found (\d+) unannotated} $annotation -> found
        puts "FIGURE annotation: [expr {[info exists found] ? $found : 0}] drivers without parasitics, $unloaded of them with no load"
        if {[llength $loaded]} {
            fail "[llength $loaded] loaded nets without parasitics in [file tail $::env(SPEF)]: [lrange $loaded 0 9]"
        }
        puts [format "FIGURE %s setup WNS %.1f ps, hold WNS %.1f ps" [file tail $::env(SDC)] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
} else {
    error "PART is models or netlist, not $part"
}
puts "CHECK DONE $part"
