# Full reports of the worst path of each class at one corner, on a sign-off run's layout and parasitics

proc give_up {text} {
    puts "FAIL $text"
    puts "PATH BUDGET FAIL"
    exit 1
}

foreach name {CORNER LIBS DB_IN SPEF SDC WORST REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach path [concat $::env(LIBS) $::env(DB_IN) $::env(SPEF) $::env(SDC) $::env(WORST)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

# Timer as sign-off sets it up: one corner, its SPEF, clocks propagated
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A name from sign-off's tables: a port, or a pin whose instance name holds brackets
proc pin_or_port {name} {
    if {![string match */* $name]} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            return $port
        }
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        set pin [get_pins -quiet $name]
    }
    if {![llength $pin]} {
        give_up "no pin or port $name"
    }
    return $pin
}

# One report for each class's worst path at this corner
set worst [open $::env(WORST)]
set report [open $::env(REPORT) w]
set count 0
while {[gets $worst line] >= 0} {
    lassign [split $line \t] corner check class start end
    if {$corner ne $::env(CORNER)} {
        continue
    }
    set delay [expr {$check eq "max" ? "max" : "min"}]
    set from [pin_or_port $start]
    set to [pin_or_port $end]
    # The report's body runs in a scope of its own, so it gets the values
    set text ""
    with_output_to_variable text [list report_checks -path_delay $delay -from $from -to $to \
        -format full_clock_expanded -fields {input_pin} -digits 4]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        give_up "no path from $start to $end"
    }
    puts $report "CLASS $check $class"
    puts $report $text
    incr count
}
close $worst
close $report
if {!$count} {
    give_up "no path of corner $::env(CORNER) in $::env(WORST)"
}
puts "PATH BUDGET PASS: $count paths"
