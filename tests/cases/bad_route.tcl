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

# The slew repair's buffer with the most loads becomes the kit's weakest
# delay cell, so that its net's slew passes the repairs' aim
set weakest ""
set most 0
foreach inst [$block getInsts] {
    if {[string match load_slew* [$inst getName]]} {
        set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
        if {$loads > $most} {
            set most $loads
            set weakest $inst
        }
    }
}
$weakest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
