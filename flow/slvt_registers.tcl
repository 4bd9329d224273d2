# Lookup port registers in SLVT. Their data has the narrowest window of any
# path, between setup at the slow corner and hold at the fast one, and the
# SLVT scan flop needs about 15 ps less setup time at the slow corner than
# the RVT one, for about the same hold time at the fast corner. The setup
# repairs swap them back where they see slack, so every stage that repairs
# hold sets them again first.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $place(slvt_registers) {
        if {[string match $pattern [$inst getName]]} {
            regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_SL name
            $inst swapMaster [$db findMaster $name]
            break
        }
    }
}
