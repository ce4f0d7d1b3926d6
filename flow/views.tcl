# CHEST hand-off views: netlists, extracted parasitics, constraints, abstract and pin order

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/chest.spef
write_verilog -remove_cells $physical_cells $out/chest.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out/chest_pg.v
write_sdc $out/chest.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin order, from the final layout
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "views.tcl: port [$bterm getName] needs exactly one pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set y [expr {double([$die yMax]) / $dbu}]
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set x [expr {double([$die xMin]) / $dbu}]
        set along [expr {-$y}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set y [expr {double([$die yMin]) / $dbu}]
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set x [expr {double([$die xMax]) / $dbu}]
        set along [expr {-$y}]
    } else {
        error "views.tcl: port [$bterm getName] is not on the die edge"
    }
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
}

set pin_order_file [open $out/chest.pins w]
puts $pin_order_file "# edge order port direction layer x y (um)"
foreach edge {north east south west} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $pin_order_file [format "%s %d %s %s %s %.3f %.3f" $edge $index $name $direction $layer $x $y]
        incr index
    }
}
close $pin_order_file

# abstract
# The grid's pins are its M9 straps only. The chip's grid can join the block
# on M8 as well, so the M8 straps become pins too. This changes the database
# of this session only.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}
write_abstract_lef -bloat_occupied_layers $out/chest_full.lef

# The writer blocks every layer in use over the whole die, M8 and M9 too,
# which would cover the supply pins. Only M1 to M7 keep their obstruction.
set obstructed {M1 M2 M3 M4 M5 M6 M7}
set source [open $out/chest_full.lef r]
set abstract [open $out/chest.lef w]
set in_obstruction 0
set keep 1
while {[gets $source line] >= 0} {
    set words [string map {; ""} [string trim $line]]
    if {$words eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set keep [expr {[lindex $words 1] in $obstructed}]
    }
    if {$keep} {
        puts $abstract $line
    }
}
close $source
close $abstract
file delete $out/chest_full.lef
