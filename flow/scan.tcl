# Scan flop swap, the reset synchronizers aside

source flow/settings.tcl

read_db $::env(DB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has only QN, like the DFFHQN that it replaces, so D and QN keep their
# nets and the shift path inverts at every stage. The masters differ in pins,
# so each flop is made anew under its own name. The scan inputs stay open
# until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)(_ASAP7_.*)$} [[$inst getMaster] getName] -> flop suffix]} {
        continue
    }
    set name [$inst getName]
    if {[string match $scan(off_chain) $name]} {
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_swap $flop]$suffix"]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

# Flops that stay off the chains
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
puts "Flops off the chains: [llength $left]"
foreach name $left {
    puts "  $name"
}

write_db $::env(DB_OUT)
