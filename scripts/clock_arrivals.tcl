# Clock arrival of the lookup port registers against the mean of all registers, at one corner

source flow/settings.tcl

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing
set clock_tree_built 1
read_sdc $::env(SDC)

# Early, late and midway arrival of a rising clock at a pin, as sign-off
# counts the mean (midway between early and late)
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    list $early $late [expr {($early + $late) / 2.0}]
}

# Mean over every register clock pin of clk, clock gates and SRAMs left out
set total 0.0
set registers 0
foreach pin [get_pins -of [all_registers -edge_triggered -clock clk] -filter "is_register_clock==1"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
        continue
    }
    set total [expr {$total + [lindex [arrival $pin] 2]}]
    incr registers
}
set mean [expr {$total / $registers}]

# Registers that capture the lookup port
set lookup {}
foreach endpoint [get_fanout -from [get_ports {lk_data[*] lk_valid}] -endpoints_only] {
    set clock_pin [get_pins -quiet -of [get_property $endpoint instance] -filter "is_register_clock==1"]
    if {$clock_pin ne ""} {
        dict set lookup [get_full_name $clock_pin] 1
    }
}
set midway {}
set early_min Inf
set late_max -Inf
foreach name [dict keys $lookup] {
    lassign [arrival [get_pins $name]] early late middle
    lappend midway $middle
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
}
set lookup_mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
set reference [get_pins [lindex $core 3]]
lassign [arrival $reference] reference_early reference_late reference_middle

puts [format "corner %s: %d registers, mean arrival %.1f ps" $corner $registers $mean]
puts [format "lookup registers: %d, midway %.1f ps (%+.1f against the mean, %.1f to %.1f), earliest early %.1f, latest late %.1f" \
    [llength $midway] $lookup_mean [expr {$lookup_mean - $mean}] [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway] \
    $early_min $late_max]
puts [format "reference register %s: early %.1f, late %.1f, midway %.1f (%+.1f against the mean)" \
    [get_full_name $reference] $reference_early $reference_late $reference_middle [expr {$reference_middle - $mean}]]
puts [format "setup view: lookup early against reference late %+.1f ps; hold view: lookup late against reference early %+.1f ps" \
    [expr {$early_min - $reference_late}] [expr {$late_max - $reference_early}]]

# Stages of a clock path back to the port: each cell's own delay and the
# wire behind it, midway between early and late
proc stages {clock_pin} {
    set rows {}
    set pin $clock_pin
    while {1} {
        set net [get_nets -of $pin]
        set driver [get_pins -quiet -of $net -filter "direction==output"]
        if {$driver eq ""} {
            set port [get_ports -of $net]
            lappend rows [list [get_full_name $port] "port, driver and wire" "" [lindex [arrival $pin] 2]]
            break
        }
        set inst [get_property $driver instance]
        set input ""
        foreach candidate [get_pins -of $inst -filter "direction==input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        set wire [expr {[lindex [arrival $pin] 2] - [lindex [arrival $driver] 2]}]
        set cell [expr {[lindex [arrival $driver] 2] - [lindex [arrival $input] 2]}]
        lappend rows [list [get_full_name $inst] [get_property $inst ref_name] $cell $wire]
        set pin $input
    }
    set cells 0.0
    set wires 0.0
    foreach row [lreverse $rows] {
        lassign $row name master cell wire
        if {$cell eq ""} {
            puts [format "  %-44s %-24s %6s %6.1f" $name $master "" $wire]
            continue
        }
        puts [format "  %-44s %-24s %6.1f %6.1f" $name $master $cell $wire]
        set cells [expr {$cells + $cell}]
        set wires [expr {$wires + $wire}]
    }
    puts [format "  %d cells: %.1f ps in cells, %.1f ps in wires after them" [expr {[llength $rows] - 1}] $cells $wires]
}
puts "\nclock path of [lindex [lsort [dict keys $lookup]] 0] (cell, wire in ps)"
stages [get_pins [lindex [lsort [dict keys $lookup]] 0]]
puts "\nclock path of the reference register (cell, wire in ps)"
stages $reference

# Hold buffers in series on the lookup inputs
set buffers 0
foreach port [get_ports {lk_data[*] lk_valid}] {
    set loads [get_pins -of [get_nets -of $port] -filter "direction==input"]
    while {[llength $loads] == 1 && [string match hold* [get_full_name [get_property $loads instance]]]} {
        incr buffers
        set output [get_pins -of [get_property $loads instance] -filter "direction==output"]
        set loads [get_pins -of [get_nets -of $output] -filter "direction==input"]
    }
}
puts "\nhold buffers in series on the lookup inputs: $buffers"
