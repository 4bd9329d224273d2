# Setup and hold slack of every endpoint of a placed database at one corner,
# with ideal clocks and wires estimated from the placement, in the layout of
# sign-off's endpoint tables. The SDC sets the derates and the uncertainty.

source flow/settings.tcl

proc give_up {text} {
    puts "FAIL $text"
    puts "PLACED TIMING FAIL"
    exit 1
}

foreach name {CORNER LIBS DB_IN SDC TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "no $name given"
    }
}
foreach path [concat $::env(LIBS) $::env(DB_IN) $::env(SDC)] {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)

source $platform/setRC.tcl
estimate_parasitics -placement

# One line per endpoint and check: its worst path's slack in ns, end and start
set table [open $::env(TABLE) w]
set count 0
foreach check {max min} kind {setup hold} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $table [join [list slack $check $kind 0 [format %.6f [expr {$slack / 1000.0}]] $end $start] \t]
        incr count
    }
}
close $table
if {$count == 0} {
    give_up "no endpoint timed"
}
puts "PLACED TIMING PASS: $count endpoint checks at the $::env(CORNER) corner"
