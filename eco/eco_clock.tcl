# CHEST clock ECO on the routed database: the output data gate
# Release 1.0 ran this as flow/eco_clock.tcl at c8e53f8, where its paths hold; the current flow does not run it.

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
set gate_names {}
foreach cell [get_cells -quiet {u_out.u_data_gate.u_icg clone_*_u_out_u_data_gate_u_icg}] {
    lappend gate_names [get_full_name $cell]
}
if {[llength $gate_names] == 0} {
    error "eco_clock.tcl: no output data gate found"
}

proc report_data_gate {label gate_names} {
    set enables [lmap name $gate_names {get_pins $name/ENA}]
    set worst [lindex [find_timing_paths -path_delay max -corner slow -to $enables] 0]
    set registers [get_cells -quiet {u_out.est_*}]
    set into [lindex [find_timing_paths -path_delay max -corner slow \
                          -to [get_pins -of_objects $registers -filter "direction == input"]] 0]
    set out_of [lindex [find_timing_paths -path_delay min -corner fast \
                            -from [get_pins -of_objects $registers -filter "is_register_clock"]] 0]
    puts [format "eco_clock.tcl: %s: gate enable setup %.1f ps, into est_* setup %.1f ps, out of est_* hold %.1f ps" \
              $label [get_property $worst slack] [get_property $into slack] [get_property $out_of slack]]
}
report_data_gate before $gate_names
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Output data gate on its leaf clock, in the plain cell
# The layout gives the gate and its copies late clock buffers so that the DC
# cell, which asks about 86 ps of enable setup, meets est_ready's budget. The
# est_* registers behind the gate then launch about 56 ps after the other port
# registers, against the port skew limit of 5% of the period. Here the buffers
# come out and the gates take the plain cell of about the same drive, whose
# enable setup is about 41 ps and which is narrower, so it stays where it
# stands. Every net on a changed pin is routed again.
global_route -start_incremental
set touched {}
set late_buffers {}
foreach name $gate_names {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set chain {}
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match late_clock_* [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
        error "eco_clock.tcl: $name has no late clock buffer"
    }
    lappend touched [[$clock_pin getNet] getName] [$net getName]
    $clock_pin disconnect
    $clock_pin connect $net
    lappend late_buffers {*}$chain

    set master [[$inst getMaster] getName]
    if {![regsub {^ICGx[0-9p]+DC_} $master ICGx5_ plain]} {
        error "eco_clock.tcl: $name is a $master"
    }
    replace_cell [get_cells $name] $plain
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}

# buffers left without a load, last of each chain first
set removed 0
set pending [lsort -unique $late_buffers]
set changed 1
while {$changed} {
    set changed 0
    foreach buffer $pending {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1} {
            continue
        }
        lappend touched [[[$buffer findITerm A] getNet] getName]
        set pending [lsearch -all -inline -not -exact $pending $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set changed 1
    }
}
if {[llength $pending] > 0} {
    error "eco_clock.tcl: [llength $pending] late clock buffers still drive a load"
}
puts "eco_clock.tcl: [llength $gate_names] gates on their leaf clock, $removed late clock buffers removed"

# hold behind the earlier gates
# The registers behind the gates now launch about 56 ps earlier, which a few
# short paths out of them, scan paths among them, cannot give up. Each end
# below the margin gets hold buffers at its pin, one at a time, placed with
# every other cell locked. The resizer's own hold repair was not used here: it
# spread over 2,800 buffers for five ends.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [$inst getPlacementStatus]
}
set micron [$block getDefUnits]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set eco_hold_buffers 0
foreach end $hold_ends {
    for {set count 0} {$count < $hold_branch_most} {incr count} {
        set pin [get_pins $end]
        set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        if {[get_property $path slack] >= $eco_hold_margin} {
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
    puts [format "eco_clock.tcl: %s hold %.1f ps, setup %.1f ps, %d buffers" $end $hold $setup $count]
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
puts "eco_clock.tcl: [llength $added] hold buffers added"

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
puts "eco_clock.tcl: wires of $wires nets removed"
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_data_gate "global route" $gate_names

detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer \
    -droute_end_iter $detailed_route_iterations -verbose 1

# router violations and unrouted nets
if {![file exists $out/drc.rpt]} {
    error "eco_clock.tcl: the router wrote no violation report"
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
puts "eco_clock.tcl: $violations router violations, $unrouted unrouted nets"
if {$violations || $unrouted} {
    write_db $out/chest_failed.odb
    error "eco_clock.tcl: $violations router violations and $unrouted unrouted nets"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_data_gate after $gate_names
report_stage_timing $out
write_db $out/chest.odb
