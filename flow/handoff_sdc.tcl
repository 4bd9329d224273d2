# Hand-off SDC of one speed grade's mode at one corner, self-contained
#
# The budgets count from a register near the mean clock arrival, and sign-off
# picks another one at each corner, whose shared clock path with a port's
# register also earns reconvergence credit. So each corner has a file of its
# own, with the register taken from sign-off's record (REFERENCE_SDC).

source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set committed $::env(SDC)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# The committed constraints, read as sign-off reads them on the routed layout
set clock_tree_built 1
read_sdc $committed

# ---------------------------------------------------------------------------
# Output

set lines {}
proc emit {text} {
    if {$text eq ""} { lappend ::lines ""; return }
    foreach line [split $text \n] { lappend ::lines $line }
}

# Collections are recorded as tokens that name an entry of ::objects, so that
# they pass through Tcl lists and variables unchanged.
set objects {}
proc object {kind args} {
    # A query with -quiet keeps only the patterns that match in this layout,
    # so that the file names no object of the other block (ebu64 holds the
    # units under u_ebu)
    if {[lindex $args 0] eq "-quiet"} {
        set kept {}
        foreach pattern [concat {*}[lrange $args 1 end]] {
            if {[llength [$kind -quiet $pattern]]} { lappend kept $pattern }
        }
        if {![llength $kept]} { error "$kind [join $args { }] matches nothing in this layout" }
        set args [list $kept]
    }
    set token "\x01OBJ[dict size $::objects]"
    dict set ::objects $token [list $kind $args]
    return $token
}
proc is_object {word} {
    return [expr {[string index $word 0] eq "\x01" && [dict exists $::objects $word]}]
}

# One word of a recorded command as plain SDC text
proc word {arg} {
    if {[is_object $arg]} {
        return [collection [list $arg]]
    }
    if {![catch {llength $arg} count] && $count > 0} {
        set all 1
        foreach element $arg { if {![is_object $element]} { set all 0; break } }
        if {$all} { return [collection $arg] }
    }
    if {[string first "\x01" $arg] >= 0} { error "a collection mixed with other words, which the generator can't write: $arg" }
    return [list $arg]
}

# Collections of one kind, made with patterns alone, merge into one command
proc collection {tokens} {
    set kinds {}
    set patterns {}
    foreach token $tokens {
        lassign [dict get $::objects $token] kind arguments
        lappend kinds $kind
        foreach argument $arguments {
            if {[string index $argument 0] eq "-"} { error "$kind with option $argument: the generator writes patterns only" }
            lappend patterns {*}$argument
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} { error "a list of collections of kinds $kinds" }
    if {[string match all_* $kinds] || $kinds eq "current_design"} {
        if {[llength $tokens] != 1} { error "a list of $kinds" }
        return "\[$kinds\]"
    }
    return "\[$kinds {[join $patterns { }]}\]"
}

# ---------------------------------------------------------------------------
# The recording interpreter

interp create recorder
interp eval recorder { namespace eval ::tcl {} }

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_input_delay set_output_delay
    set_input_transition set_driving_cell set_load set_case_analysis set_false_path set_max_delay
    set_min_delay set_multicycle_path set_disable_timing set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_ideal_network group_path set_units
}
set collection_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers current_design}

proc record {name args} {
    emit [join [concat [list $name] [lmap arg $args { word $arg }]] " "]
    return ""
}
foreach name $sdc_commands {
    interp alias recorder $name {} record $name
}
foreach name $collection_commands {
    interp alias recorder $name {} object $name
}

# A property, such as a clock's period, is read in this session, where the
# constraints are loaded, and written as its value
proc recorded_get_property {token property} {
    if {![is_object $token]} { error "get_property of $token: the generator reads properties of collections only" }
    lassign [dict get $::objects $token] kind arguments
    return [get_property [$kind {*}$arguments] $property]
}
interp alias recorder get_property {} recorded_get_property

# {register clock pin: ps}: the clock latency of each register that the
# procedure ranks, as it measures it in this session of one corner
proc register_latencies {clock} {
    set latencies {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        dict for {scene registers} [::clock_arrival::sinks $clock] {
            dict for {pin time} $registers { dict set latencies [get_full_name $pin] $time }
        }
    } else {
        lassign [::clock_arrival::measure $clock] name registers
        dict for {pin scenes} $registers {
            dict for {scene time} $scenes { dict set latencies [get_full_name $pin] [sta::time_sta_ui $time] }
        }
    }
    return $latencies
}

# The reference register of each clock in sign-off's record of this mode and
# corner (the constraints as its session read them), if there is one
set record {}
if {[info exists ::env(REFERENCE_SDC)] && [file exists $::env(REFERENCE_SDC)]} {
    set channel [open $::env(REFERENCE_SDC)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                $line -> clock register]} {
            dict lappend record $clock $register
        }
    }
    close $channel
    dict for {clock registers} $record {
        if {[llength [lsort -unique $registers]] != 1} {
            error "$::env(REFERENCE_SDC) names several reference registers for $clock: [lsort -unique $registers]"
        }
        dict set record $clock [lindex $registers 0]
    }
}

# The clock-arrival procedure: the words of sign-off's reference register, or
# without its record the register that the clock-arrival procedure picks here, with a comment
# that says how the budgets count from it
proc literal_at_mean_arrival {clock} {
    lassign [at_mean_arrival $clock] - name - pin
    if {$pin eq ""} { error "at_mean_arrival gave no reference pin for $clock: is the tree built?" }
    set picked [get_full_name $pin]
    set latencies [register_latencies $name]
    set times [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {[dict exists $::record $name]} {
        set chosen [dict get $::record $name]
        set source "sign-off's session of this mode and corner took it ([file tail [file dirname [file dirname [file dirname [file dirname $::env(REFERENCE_SDC)]]]]]/timing/$::mode/[file tail [file dirname $::env(REFERENCE_SDC)]])"
        if {![llength [get_pins -quiet $chosen]]} { error "sign-off's reference pin $chosen of $name is not in this layout: is its record of another layout?" }
    } else {
        set chosen $picked
        set source "no record of sign-off's was at hand: this layout tool's session of the corner picked it, and sign-off's may pick another"
        puts "NOTE no sign-off record for $::mode at $::corner: $name counts from $picked, which this session picked"
    }
    if {![dict exists $latencies $chosen]} { error "the reference pin $chosen of $name is none of its registers" }
    set offset [expr {[dict get $latencies $chosen] - $mean}]
    set picked_offset [expr {[dict get $latencies $picked] - $mean}]
    emit "# Budgets on $name count from the clock pin of register [file dirname $chosen]: a port's"
    emit "# delay is taken after the clock's arrival at that pin. Of the [dict size $latencies] rising-edge registers of $name"
    emit "# (macros and clock gates left out), it lies nearest their mean arrival at the $::corner corner in"
    emit "# sign-off's timing; $source."
    emit [format "# In this layout tool's timing the mean is %.1f ps and the register %+.3f ps from it." $mean $offset]
    if {$picked ne $chosen} {
        emit [format "# This tool finds %s nearest (%+.3f ps): the two timers' clock arrivals differ" [file dirname $picked] $picked_offset]
        emit "# by a ps or so, and many registers lie that near the mean, so sign-off's record decides."
    }
    emit "# The register counts beyond its arrival: the clock path that it shares with a port's register earns"
    emit "# clock reconvergence credit (up to some 20 ps here), so each corner has its file and its register."
    lappend ::references $name $chosen
    return [list -clock $name -reference_pin [object get_pins [list $chosen]]]
}
interp alias recorder at_mean_arrival {} literal_at_mean_arrival

proc mean_arrival_unsupported {args} {
    error "mean_clock_arrival gives a number that depends on the corner: use at_mean_arrival in the committed SDC"
}
interp alias recorder mean_clock_arrival {} mean_arrival_unsupported

set arrivals_sourced 0
proc recorded_source {path} {
    if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
        if {!$::arrivals_sourced} {
            emit "# The clock-arrival file that the committed file sources here ($path) is not sourced: the"
            emit "# tree of the routed block is built, its clocks are propagated, and each budget below names"
            emit "# its reference register."
            emit "set_propagated_clock \[all_clocks\]"
            set ::arrivals_sourced 1
        }
        return
    }
    if {![file exists $path]} { error "source $path: no such file" }
    emit "# ---- from $path ----"
    walk $path
    emit "# ---- end of $path ----"
}
interp alias recorder source {} recorded_source

# The file's text, command by command: comments and blank lines between
# commands are copied as they stand, commands are run in the recorder
proc walk {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set command ""
    foreach line [split [string trimright $text \n] \n] {
        if {$command eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} {
            emit $line
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            interp eval recorder $command
            set command ""
        }
    }
    if {$command ne ""} { error "$path ends inside a command" }
}

# ---------------------------------------------------------------------------
# The file

set sources [list $committed]
set channel [open $committed]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> path] && [file exists $path] && ![string match /* $path]} { lappend sources $path }
}
close $channel

set references {}
walk $committed
set body $lines
set lines {}

emit "# Hand-off SDC of $design, mode $mode, $corner corner: generated by flow/handoff_sdc.tcl (make handoff); do not edit."
emit "# Speed grade of $::env(GRADE): the constraints read with CLK_PERIOD $::env(CLK_PERIOD) ps."
emit "# From [join $sources {, }] and the routed database, sha256 [lindex [exec sha256sum $::env(DB_IN)] 0]."
emit "# Self-contained: it sources no file. Read it on the routed netlist of $design with the $corner corner's libraries"
emit "# and SPEF: its port budgets are sign-off's at that corner, and the other corners' files differ."
emit "# The mode's own header follows."
emit ""
set lines [concat $lines $body]

# Every exception has a comment in its block, as sign-off asks of the committed files
set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing create_generated_clock}
set count [llength $lines]
set bare {}
for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[lindex [split $line " "] 0] ni $exceptions} continue
    set found 0
    foreach step {-1 1} {
        for {set j [expr {$i + $step}]} {$j >= 0 && $j < $count} {incr j $step} {
            set other [string trim [lindex $lines $j]]
            if {$other eq ""} break
            if {[string index $other 0] eq "#"} { set found 1; break }
        }
        if {$found} break
    }
    if {!$found} { lappend bare $line }
}
if {[llength $bare]} {
    error "exceptions without a written reason:\n[join $bare \n]"
}
if {!$arrivals_sourced && [llength $references]} { error "reference pins without the clock-arrival file" }

set channel [open $::env(SDC_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "wrote $::env(SDC_OUT): [llength $lines] lines, reference registers: $references"
