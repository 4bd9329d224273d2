# Damage to a routed layout, for the route check's failing case: one net
# loses its wires, one macro is moved onto another, one cell loses VDD
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrigin {*}[[lindex $macros 1] getOrigin]
foreach inst [$block getInsts] {
    set supply [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
        $supply disconnect
        break
    }
}

# A flop without its clock leaves its data pin unconstrained
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# The five slew repair buffers with the most loads become the kit's weakest
# inverter, so that their nets' slew passes the repairs' aim
set repair_buffers {}
foreach inst [$block getInsts] {
    if {[string match load_slew* [$inst getName]]} {
        lappend repair_buffers [list [llength [[[$inst findITerm Y] getNet] getITerms]] $inst]
    }
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $repair_buffers] 0 4] {
    [lindex $entry 1] swapMaster [[ord::get_db] findMaster INVxp33_ASAP7_75t_R]
}
