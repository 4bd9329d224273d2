# Settings with the fixed outline one site wider than the flow's, for the
# outline check's failing case
source flow/settings.tcl
lset floorplan(die) 0 [expr {[lindex $floorplan(die) 0] + 0.054}]
