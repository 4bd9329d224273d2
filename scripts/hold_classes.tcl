# Hold buffers of one layout stage, sorted by the endpoint they serve and by the cause of the miss

source flow/settings.tcl

set out $::env(OUT)
set mode $::env(MODE)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc finish {} {
    global failures mode
    if {$failures} {
        puts "HOLD CLASSES FAIL: $failures failed ($mode)"
        exit 1
    }
}

# Inputs
foreach name {DB_IN SDC} {
    if {![file isfile $::env($name)]} {
        fail "no $name file $::env($name)"
    }
}
if {![llength $::env(LIBS)]} {
    fail "no libraries given"
}
if {$mode eq "after" && ![file isfile $out/before_timing.tsv]} {
    fail "no timing of the stage before in $out/before_timing.tsv"
}
finish

# Fast corner alone, timed as the hold repair sees it
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    foreach {layer ohms} $route(cut_ohms) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins "[$inst getName]/$cts(macro_clock_pin)"
    }
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_clock_uncertainty -hold [expr {$cts(hold_uncertainty) + $cts(macro_hold_margin)}] [get_pins $macro_clock_pins]

# Cell kinds by master
set kinds [dict create]
proc kind {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$cell eq ""} {
            set kind physical
        } elseif {[get_property $cell is_sequential]} {
            set kind register
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffer
        } else {
            set kind logic
        }
        dict set kinds $name $kind
    }
    dict get $kinds $name
}

# Worst hold path of every endpoint. The skew is the launch clock's early
# arrival less the capture clock's late one, after the pessimism removal, so
# that slack less skew is the slack that equal arrivals would give.
set launch_arrival [dict create]
proc launch_arrival {pin} {
    global launch_arrival
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {![dict exists $launch_arrival $name]} {
        set clock_pin [get_pins -quiet -of $inst -filter "is_register_clock==1"]
        if {[llength $clock_pin] != 1} {
            return ""
        }
        dict set launch_arrival $name [get_property $clock_pin arrival_min_rise]
    }
    dict get $launch_arrival $name
}

set timing [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set slack [get_property $end slack]
    set from_port [expr {[string first / $start_name] < 0}]
    set to_port [expr {[string first / $endpoint] < 0}]
    set skew ""
    if {!$from_port && !$to_port} {
        set launch [launch_arrival $start]
        if {$launch eq ""} {
            fail "no clock pin found for the start $start_name of $endpoint"
            continue
        }
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set skew [expr {$launch - $capture - [$end check_crpr] * 1e12}]
    }
    dict set timing $endpoint [list $start_name $from_port $to_port $slack $skew]
}
if {![dict size $timing]} {
    fail "no hold paths timed in $::env(DB_IN)"
}
finish

# The stage before: its cells and its timing, for the run on the stage
# after. Its skews mean something only where it has a clock tree.
if {$mode eq "before"} {
    set cells [open $out/before_cells.txt w]
    set tree 0
    foreach inst [$block getInsts] {
        puts $cells [$inst getName]
        set clock_pin [$inst findITerm CLK]
        if {!$tree && [kind [$inst getMaster]] eq "register" && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            foreach iterm [[$clock_pin getNet] getITerms] {
                if {[$iterm isOutputSignal] && [kind [[$iterm getInst] getMaster]] eq "buffer"} {
                    set tree 1
                }
            }
        }
    }
    close $cells
    set table [open $out/before_timing.tsv w]
    puts $table "#tree\t$tree"
    dict for {endpoint row} $timing {
        puts $table [join [list $endpoint {*}$row] \t]
    }
    close $table
    puts "HOLD CLASSES BEFORE: [llength [$block getInsts]] cells, [dict size $timing] endpoints timed, clock tree $tree"
    exit 0
}

set before_cells [dict create]
set file [open $out/before_cells.txt]
while {[gets $file name] >= 0} {
    dict set before_cells $name 1
}
close $file
set before_timing [dict create]
set file [open $out/before_timing.tsv]
set tree ""
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "#tree"} {
        set tree [lindex $fields 1]
        continue
    }
    dict set before_timing [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {![dict size $before_cells] || ![dict size $before_timing] || $tree eq ""} {
    fail "the stage before has no cells or no timing in $out"
}
if {!$tree} {
    puts "NOTE the stage before has no clock tree: causes are not timed, and each buffer goes to its worst endpoint after"
}
finish

# Hold buffers: cells that the stage before lacks, under the repair's own
# names, each a buffer of the library
set buffers {}
set others [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
        continue
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        if {[kind [$inst getMaster]] ne "buffer"} {
            fail "$name is named as a hold buffer but is a [[$inst getMaster] getName]"
        }
        lappend buffers $inst
    } elseif {![[$inst getMaster] isFiller]} {
        dict incr others [[$inst getMaster] getName]
    }
}
if {![llength $buffers]} {
    fail "no hold buffers in $::env(DB_IN) that the stage before lacks"
}
if {[dict size $others]} {
    set count [tcl::mathop::+ {*}[dict values $others]]
    puts "NOTE $count other new cells of [dict size $others] masters, not hold buffers"
}
finish

# Endpoints behind a net through buffers and inverters: register and macro
# inputs and output ports. A buffer in front of other logic gets the
# endpoint of the worst hold path through it instead.
proc endpoints {net} {
    set found {}
    set logic 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind [$inst getMaster]]
        if {$kind in {register macro}} {
            lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {$kind eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [endpoints [$output getNet]] more more_logic
                    lappend found {*}$more
                    set logic [expr {$logic || $more_logic}]
                }
            }
        } else {
            set logic 1
        }
    }
    list [lsort -unique $found] $logic
}

# Endpoint class: input port group, scan input, or the unit of the endpoint
proc endpoint_class {endpoint start from_port} {
    if {$from_port} {
        if {[regexp {^(lk|fill|apb)_} $start whole prefix]} {
            return "port ${prefix}_"
        }
        regsub {\[.*$} $start {} base
        return "port $base"
    }
    if {[string first / $endpoint] < 0} {
        return "output port"
    }
    lassign [split $endpoint /] inst pin
    if {$pin eq "SI"} {
        return "scan input"
    }
    set unit [lindex [split $inst .] 0]
    if {$unit eq $inst} {
        set unit top
    }
    return "register $unit"
}

# Cause, from the stage before at the fast corner
set margin $cts(hold_margin)
proc cause {row} {
    global margin tree
    lassign $row start from_port to_port slack skew
    if {$from_port || $to_port} {
        return "port budget"
    }
    if {!$tree} {
        return "not timed"
    }
    if {$slack >= $margin} {
        return "met before"
    }
    if {$slack - $skew >= $margin} {
        return "clock skew"
    }
    return "short path"
}

# Each buffer goes to the worst endpoint that it reaches, on the stage
# before where that has a tree
set rows {}
set shared 0
set through_logic 0
foreach inst $buffers {
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
            set output_pin "$name/[[$iterm getMTerm] getName]"
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        fail "$name drives no net"
        continue
    }
    lassign [endpoints $output] reached logic
    if {$logic} {
        set through [find_timing_paths -path_delay min -through [get_pins $output_pin] -group_path_count 1 -endpoint_path_count 1]
        foreach end $through {
            lappend reached [get_full_name [get_property $end endpoint]]
        }
        incr through_logic
    }
    set worst ""
    foreach endpoint $reached {
        if {[dict exists $before_timing $endpoint] && [dict exists $timing $endpoint]} {
            set slack [lindex [dict get [expr {$tree ? $before_timing : $timing}] $endpoint] 3]
            if {$worst eq "" || $slack < $worst_slack} {
                set worst $endpoint
                set worst_slack $slack
            }
        }
    }
    if {$worst eq ""} {
        fail "$name reaches no endpoint timed on both stages ([lrange $reached 0 2])"
        continue
    }
    if {[llength $reached] > 1} {
        incr shared
    }
    set row [dict get $before_timing $worst]
    lassign $row start from_port
    set after [lindex [dict get $timing $worst] 3]
    set master [$inst getMaster]
    set area [get_property [lindex [get_lib_cells */[$master getName]] 0] area]
    lappend rows [list $name [$master getName] $area $worst [endpoint_class $worst $start $from_port] [cause $row] \
        [lindex $row 3] [lindex $row 4] $after [llength $reached]]
}
finish

# Tables: every buffer, then the classes
set table [open $out/hold_buffers.tsv w]
puts $table [join {buffer master area endpoint class cause slack_before skew_before slack_after endpoints} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table

set summary [dict create]
foreach row $rows {
    lassign $row name master area endpoint class cause before skew after
    set key [list $class $cause]
    dict update summary $key entry {
        if {![info exists entry]} {
            set entry [dict create buffers 0 area 0.0 endpoints {} before Inf after Inf]
        }
        dict incr entry buffers
        dict set entry area [expr {[dict get $entry area] + $area}]
        dict lappend entry endpoints $endpoint
        dict set entry before [expr {min([dict get $entry before], $before)}]
        dict set entry after [expr {min([dict get $entry after], $after)}]
    }
}

set report [open $out/hold_classes.txt w]
set total_area 0.0
set lines [list [format "%-22s %-24s %8s %10s %9s %13s %12s" class cause buffers "area um2" endpoints "worst before" "worst after"]]
foreach key [lsort -index 0 [dict keys $summary]] {
    set entry [dict get $summary $key]
    set total_area [expr {$total_area + [dict get $entry area]}]
    set before [expr {$tree ? [format %.1f [dict get $entry before]] : "-"}]
    lappend lines [format "%-22s %-24s %8d %10.2f %9d %13s %12.1f" {*}$key [dict get $entry buffers] [dict get $entry area] \
        [llength [lsort -unique [dict get $entry endpoints]]] $before [dict get $entry after]]
}
lappend lines [format "%-47s %8d %10.2f" total [llength $rows] $total_area]
lappend lines "buffers reaching several endpoints: $shared, each given to its worst"
lappend lines "buffers in front of other logic, given the endpoint of the worst hold path through them: $through_logic"
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
puts [format "HOLD CLASSES PASS: %d hold buffers, %.2f um2, in %d classes" [llength $rows] $total_area [dict size $summary]]
