# Scan flops in place of the synthesized flops

# The twin has two more pins, which odb's swapMaster refuses, so the flop is made
# anew under its own name with its old connections.
proc make_twin {inst twin} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set made [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$made findITerm $pin] connect $net
    }
    return $made
}

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavor. Scan inputs stay open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL" || $twin eq ""} {
        error "scan_swap: no scan twin for $name"
    }
    set made [make_twin $inst $twin]
    [$made findITerm SE] connect $scan_enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {^DFF} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "scan_swap: flops without a scan twin remain: [join [lrange $left 0 9] {, }]"
}
puts "scan_swap: $swapped flops swapped"
