# CHEST hold ECO on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(ROUTE_DB)
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set touched {}

# hold at the last ends
# The detailed routes take up to about 10 ps of hold from the fast corner after
# the repair on the global routes. Each end below the margin gets hold buffers
# at its pin, one at a time, placed with every other cell locked. The
# resizer's own hold repair was not used here: on a routed database it spread
# over 2,800 buffers for five ends.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [$inst getPlacementStatus]
}
set micron [$block getDefUnits]
# Ends reached from an input port keep more, because their budget counts from
# a reference register whose clock sign-off extracts a few ps differently.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($eco_hold_margin, $eco_hold_port_margin)}] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set margin [expr {[get_property [get_property $path startpoint] is_port] ? $eco_hold_port_margin : $eco_hold_margin}]
    if {[get_property $path slack] < $margin} {
        dict set hold_ends [get_full_name [get_property $path endpoint]] $margin
    }
}
set eco_hold_buffers 0
set eco_hold_left 0
dict for {end margin} $hold_ends {
    for {set count 0} {$count < $hold_branch_most} {incr count} {
        set pin [get_pins $end]
        set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        if {[get_property $path slack] >= $margin} {
            break
        }

        # An end whose setup could not pay for the buffer is left as it is.
        set reserve [expr {$margin == $eco_hold_port_margin ? $eco_hold_port_reserve : $hold_setup_reserve}]
        set late [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
        if {[get_property $late slack] < $reserve + $hold_buffer_slow} {
            incr eco_hold_left
            break
        }
        set location [[$block findInst [get_full_name [get_property $pin instance]]] getLocation]
        set name eco_hold_[incr eco_hold_buffers]
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
            -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] \
            -buffer_name $name -net_name ${name}_net
    }
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0] slack]
    puts [format "eco_hold.tcl: %s hold %.1f ps, setup %.1f ps, %d buffers" $end $hold $setup $count]
}
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
puts "eco_hold.tcl: [llength $added] hold buffers added, $eco_hold_left ends left without one for their setup"
if {[llength $added] == 0} {
    report_stage_timing $out
    write_db $out/chest.odb
    exit
}

set wires 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "eco_hold.tcl: wires of $wires nets removed"
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer \
    -droute_end_iter $detailed_route_iterations -verbose 1

# router violations and unrouted nets
if {![file exists $out/drc.rpt]} {
    error "eco_hold.tcl: the router wrote no violation report"
}
set violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco_hold.tcl: $violations router violations, $unrouted unrouted nets"
if {$violations || $unrouted} {
    write_db $out/chest_failed.odb
    error "eco_hold.tcl: $violations router violations and $unrouted unrouted nets"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage_timing $out
write_db $out/chest.odb
