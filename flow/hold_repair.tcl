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
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
