# Picture of a layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and the lower wires, without the supply mesh
set options {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
