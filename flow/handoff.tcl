# Hand-off views of the final layout: the abstract and netlist, or one mode's
# model at one corner, with that corner's SPEF in the functional mode
#
# Each corner runs in a session of its own, with that corner's libraries
# alone, so that no view takes another corner's delays, and the constraints
# are read without set_driving_cell, which the model would count into every arc.

source flow/settings.tcl

set out $::env(OUT)
set view $::env(VIEW)

# A file written beside its target and moved there, so that a view is never
# left half written
proc finish {path} {
    file rename -force $path.part $path
}

if {$view eq "layout"} {
    read_db $::env(DB_IN)
    # The abstract: outline, every pin with its layer and rectangles, the
    # supply pins on M9, where the grid's top straps are, and obstructions by
    # layer. scripts/handoff_pins.py holds it to the DEF.
    write_abstract_lef $out/$design.lef.part
    # The writer's banner line is left out of the committed views
    set channel [open $out/$design.lef.part]
    set text [read $channel]
    close $channel
    set channel [open $out/$design.lef.part w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp [split $text \n] {generated-by:}] \n]
    close $channel
    finish $out/$design.lef
    write_verilog -remove_cells $route(physical_cells) $out/$design.v.part
    finish $out/$design.v
} elseif {$view eq "model"} {
    set corner $::env(CORNER)
    if {$corner ni {slow typical fast}} {
        error "CORNER is slow, typical or fast, not $corner"
    }
    set mode $::env(MODE)
    if {$mode ni {func shift}} {
        error "MODE is func or shift, not $mode"
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing

    # The mode's constraints without the boundary's driving cell. Pins that
    # the mode holds by case analysis get no arc: scan_en and scan_mode in
    # both modes, and in shift also rst_n and presetn.
    rename set_driving_cell set_driving_cell_unused
    set driving_cells 0
    proc set_driving_cell {args} { incr ::driving_cells }
    set clock_tree_built 1
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
    if {$driving_cells == 0} {
        error "the constraints set no driving cell: has the SDC changed its form?"
    }
    puts "left out $driving_cells set_driving_cell of the constraints"

    # The model, with its comment fixed and no date, revision or path in it, so
    # that two builds from one database give the same file
    set model $out/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model.part
    set channel [open $model.part]
    set text [read $channel]
    close $channel
    set kept {}
    set comment 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(date|revision)\s*:} $line] || [regexp {generated-by:} $line]} continue
        if {[regexp {^(\s*)comment\s*:} $line -> indent] && !$comment} {
            set line "${indent}comment : \"$design in the $mode mode at the $corner corner, by flow/handoff.tcl (make handoff-views) from the routed database\";"
            set comment 1
        }
        if {[regexp {(^|[\s"(])/(tmp|var|work|home|root|opt|usr)/} $line]} {
            error "the model names a path, which would differ between builds: $line"
        }
        lappend kept $line
    }
    set channel [open $model.part w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    finish $model

    # The SPEF, with a comment ahead of it. The functional session alone
    # writes it, since the parasitics do not depend on the mode. ASAP7 has one
    # set of extraction rules, so the three corners' files carry the same
    # parasitics; the extraction still attaches a few pins at another node of
    # the same wire from one corner to the next, which moves no net's capacitance.
    if {$mode eq "func"} {
        write_spef $out/${design}_$corner.spef.raw
        set channel [open $out/${design}_$corner.spef.part w]
        puts $channel "// $design at the $corner corner, by flow/handoff.tcl (make handoff) from the routed database."
        puts $channel "// ASAP7 has one set of extraction rules ([file tail $platform]/rcx_patterns.rules), so the slow, typical and"
        puts $channel "// fast SPEF of $design carry the same parasitics: a few nets attach a pin at another node of the"
        puts $channel "// same wire, which moves no net's capacitance and its resistance by well under 0.1%."
        puts $channel "// scripts/handoff_check.py compares them."
        set raw [open $out/${design}_$corner.spef.raw]
        fcopy $raw $channel
        close $raw
        close $channel
        file delete $out/${design}_$corner.spef.raw
        finish $out/${design}_$corner.spef
    }
} else {
    error "VIEW is layout or model, not $view"
}
