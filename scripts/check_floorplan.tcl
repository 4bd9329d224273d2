# Holds a placed layout and the flow settings to the floorplan and scan targets

source $::env(SETTINGS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc area_um2 {box} {
    expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= 1.5 && $aspect <= 2.0}] [format "outline %.2f x %.2f um, aspect ratio %.3f (1.5 to 2.0)" \
    [um [$die dx]] [um [$die dy]] $aspect]
if {[llength $floorplan(die)]} {
    lassign $floorplan(die) fixed_width fixed_height
    verdict [expr {abs([um [$die dx]] - $fixed_width) < 0.001 && abs([um [$die dy]] - $fixed_height) < 0.001}] \
        [format "outline %.3f x %.3f um, fixed at RTL freeze as %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $fixed_width $fixed_height]
} else {
    verdict 0 "no outline fixed in the settings (floorplan(die))"
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    } elseif {$type ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
    }
}
set utilization [expr {($cell_area + $macro_area) / [area_um2 $core]}]
set start $floorplan(utilization)
set ceiling $floorplan(placed_utilization_limit)
verdict [expr {$utilization >= $start - 0.005 && $utilization <= $ceiling}] \
    [format "utilization %.1f%% (from the starting %.1f%% to %.1f%%)" [expr {100 * $utilization}] [expr {100 * $start}] [expr {100 * $ceiling}]]

# Macros: all twenty, inside the core, R0 or MY with the pins toward the channel
set found 0
set turned {}
set outside {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set bank ""
    if {$master eq "fakeram_256x128" && [regexp {u_group(\d)[./]u_sram_bank(\d)[./]u_macro$} $name -> group bank]} {
        incr found
        lappend group_boxes($group) [$inst getBBox]
    } elseif {$master eq "fakeram7_256x32" && [regexp {u_checksum[./]u_sram_bank(\d)[./]u_macro$} $name -> bank]} {
        incr found
    }
    if {$bank eq ""} {
        verdict 0 "macro $name ($master) is not one of the cache's SRAMs"
        continue
    }
    set facing [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $facing} {
        lappend turned "$name [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
}
verdict [expr {$found == 20}] "$found of 20 SRAM macros found"
verdict [expr {[llength $turned] == 0}] "macros of banks 0 and 2 at MY, of banks 1 and 3 at R0, all pins toward their channel [lrange $turned 0 3]"
verdict [expr {[llength $outside] == 0}] "macros inside the core [lrange $outside 0 3]"

# Keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepout} {
    lassign $keepout x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set rows_in 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [$row getBBox] $keepout]} {
            incr rows_in
            break
        }
    }
}
verdict [expr {$rows_in == 0}] "$rows_in rows within $floorplan(macro_halo) um of a macro"
set cells_in {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend cells_in [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $cells_in] == 0}] "[llength $cells_in] cells within $floorplan(macro_halo) um of a macro [lrange $cells_in 0 4]"

# Pins: each interface on its edge, buses in bit order
proc expected_edge {name} {
    foreach {pattern edge} {lk_* west fill_* north out_* east apb_* south scan_* south clk south pclk south rst_n south presetn south} {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return ""
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set want [expected_edge $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$want eq "" || $edge ne $want} {
        lappend misplaced "$name ($edge)"
    }
    set layer [[$box getTechLayer] getName]
    set pin_layer($name) $layer
    set position($name) [expr {$edge in {west east} ? $y : $x}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        lappend bus_bits($bus) [list $bit $position($name)]
    }
}
verdict [expr {$ports > 0 && [llength $misplaced] == 0}] \
    "$ports signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 7]"

set out_of_order {}
foreach bus [lsort [array names bus_bits]] {
    set places [lmap pair [lsort -integer -index 0 $bus_bits($bus)] {lindex $pair 1}]
    if {$places ne [lsort -real -increasing $places] && $places ne [lsort -real -decreasing $places]} {
        lappend out_of_order $bus
    }
}
verdict [expr {[llength $out_of_order] == 0}] "buses in bit order along their edge [lrange $out_of_order 0 7]"

# Fill row slices above their group's column
set astray 0
for {set group 0} {$group < 4} {incr group} {
    if {![info exists group_boxes($group)]} {
        verdict 0 "group $group has no macros to hold its fill pins to"
        continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $group_boxes($group) {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $group_boxes($group) {$box xMax}]]
    for {set bit [expr {128 * $group}]} {$bit < 128 * $group + 128} {incr bit} {
        set name "fill_data\[$bit\]"
        if {![info exists position($name)] || $position($name) < $x0 || $position($name) > $x1} {
            incr astray
        }
    }
}
verdict [expr {$astray == 0}] "$astray fill_data bits outside the column of their group"

# Routing layers: signals on M1 to M7, power on M8 and M9
proc layer_number {name} {
    regexp {^M(\d+)$} $name -> number
    return $number
}
foreach {kind range} [list signal $place(signal_layers) clock $place(clock_layers)] {
    lassign [split $range -] low high
    verdict [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7}] "$kind routing layers $range within M1 to M7"
}
set high_pins [lsort -unique [lmap name [array names pin_layer] {expr {[layer_number $pin_layer($name)] > 7 ? $name : [continue]}}]]
verdict [expr {[llength $high_pins] == 0}] "signal pins on M1 to M7 [lrange $high_pins 0 4]"

set mesh {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                lappend mesh [[$wire getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set mesh [lsort -unique $mesh]
set supply_pins [lsort -unique $supply_pins]
verdict [expr {"M8" in $mesh && "M9" in $mesh}] "power mesh on M8 and M9 (supply wires on [join $mesh {, }])"
verdict [expr {$supply_pins eq "M9"}] "supply pins on M9 (found [join $supply_pins {, }])"

# Routed signal wires, read from the DEF's NETS section
set handle [open $::env(DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    verdict 0 "no NETS section in $::env(DEF)"
} else {
    set nets [string range $text $start $end]
    set segments [regexp -all {(?:ROUTED|NEW) M\d} $nets]
    set high [regexp -all {(?:ROUTED|NEW) M[89]\M} $nets]
    if {$segments} {
        verdict [expr {$high == 0}] "$high of $segments routed signal segments on M8 or M9"
    } else {
        puts "NOTE no signal wires in this layout yet, so only the settings and pins are held to the layers"
    }
}

# Scan chains. Spare flops stay off them, their scan inputs on a tie cell's net.
proc on_tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set spare_flops {}
set plain_flops {}
set open_inputs 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]] && [on_tie_net [$inst findITerm SI]]} {
        lappend spare_flops $inst
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"
set strays [lmap name $plain_flops {expr {[string match $scan(off_chain) $name] ? [continue] : $name}}]
verdict [expr {[llength $strays] == 0}] "[llength $plain_flops] flops off the chains, all of them reset synchronizers [lrange $strays 0 3]"
foreach name $plain_flops {
    puts "NOTE off the chains: $name"
}
puts "NOTE [llength $spare_flops] spare flops off the chains, their scan inputs on tie nets"

proc clock_root {net} {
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

# Scan inputs and scan outputs behind a net, through buffers and
# inverters, with the inverters counted on the way
proc chain_loads {net inverters} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet] [expr {$inverters + $step}]]
                }
            }
        }
    }
    return $found
}

if {$open_inputs} {
    verdict 0 "scan chains not stitched yet: $open_inputs of [llength $scan_flops] scan inputs are open"
} else {
    set visited 0
    set broken {}
    set mixed {}
    set lengths {}
    set after_first_stage {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            lappend broken "$chain (ports)"
            continue
        }
        set net [$port getNet]
        set length 0
        set inverters 0
        set previous ""
        set ended 0
        while {$length <= [llength $scan_flops]} {
            set loads [chain_loads $net 0]
            if {[llength [lsort -unique -index 1 $loads]] != 1} {
                lappend broken "$chain ([lmap load $loads {lrange $load 0 1}] after $length flops)"
                break
            }
            lassign [lindex $loads 0] kind target steps
            incr inverters $steps
            if {$kind eq "port"} {
                set ended [expr {$target eq "scan_out\[$chain\]"}]
                if {!$ended} {
                    lappend broken "$chain (ends on $target)"
                }
                break
            }
            incr length
            set name [$target getName]
            if {$previous ne "" && [string match $scan(first_stage) $previous] && $name ne [string map {stage1 stage2} $previous]} {
                lappend after_first_stage "$previous -> $name"
            }
            set root [clock_root [[$target findITerm CLK] getNet]]
            if {($chain == 15) != ($root eq "pclk")} {
                lappend mixed "$name ($root) on chain $chain"
            }
            set previous $name
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "$chain (open QN at $name)"
                break
            }
        }
        if {$ended && [string match $scan(first_stage) $previous]} {
            lappend after_first_stage "$previous -> scan_out\[$chain\]"
        }
        incr visited $length
        if {$chain < 15} {
            lappend lengths $length
        }
        puts "NOTE chain $chain: $length flops, each inverting, and $inverters inverters between them"
    }
    verdict [expr {[llength $broken] == 0}] "16 chains from scan_in to scan_out (broken: [lrange $broken 0 5])"
    verdict [expr {$visited == [llength $scan_flops]}] "$visited of [llength $scan_flops] scan flops on a chain"
    verdict [expr {[llength $mixed] == 0}] "pclk flops on chain 15 alone, clk flops on chains 0 to 14 [lrange $mixed 0 3]"
    verdict [expr {[llength $after_first_stage] == 0}] "a synchronizer's first stage feeds only its second stage [lrange $after_first_stage 0 3]"
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        verdict [expr {$longest - $shortest <= 2}] "clk chains balanced: $shortest to $longest flops"
    }
}

puts [expr {$failures ? "check_floorplan: $failures FAILED" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
