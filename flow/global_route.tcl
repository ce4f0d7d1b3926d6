# CHEST global route

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/hold.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(REPAIR_DB)
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $global_route_adjustment
set_global_routing_layer_adjustment $upper_route_bottom_layer-$signal_top_layer $upper_route_adjustment

# Overflow is read from the congestion report, which lists every gcell edge over
# its adjusted capacity, and is absent when there is none. The router itself
# stops only where no track is left, so its own verdict is not enough. The
# guides are written either way, for the picture.
file delete -force $out/congestion.rpt $out/congestion_first.rpt
set failed [catch {
    global_route -guide_file $out/chest.guide -congestion_report_file $out/congestion_first.rpt -verbose
} message]

# Hold is repaired once more on the global routes, which time closer to the
# extracted layout than the placement estimates, and the touched nets are
# routed again.
if {!$failed} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    take_back_late_hold_buffers [expr {$hold_buffer_slow + $hold_setup_reserve}]
    buffer_hold_branches $route_hold_margin $hold_buffer $hold_buffer_fast $hold_buffer_slow $hold_setup_reserve $hold_branch_most
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    check_placement -verbose

    # An incremental route that ends clean stores no markers, and its report
    # then repeats the first route's (GRT-1279). Those are dropped first, so
    # the report holds this route's overflow alone.
    set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$first_markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $first_markers
    }
    set failed [catch {
        global_route -end_incremental -congestion_report_file $out/congestion.rpt
    } message]
    write_guides $out/chest.guide
} elseif {[file exists $out/congestion_first.rpt]} {
    file copy $out/congestion_first.rpt $out/congestion.rpt
}

set places 0
set tracks 0
if {[file exists $out/congestion.rpt]} {
    set report [open $out/congestion.rpt]
    foreach line [split [read $report] "\n"] {
        if {[regexp {congestion:([0-9]+)} $line -> over]} {
            incr places
            incr tracks $over
        }
    }
    close $report
}
set overflow [open $out/overflow.txt w]
puts $overflow "overflow $tracks tracks on $places gcell edges"
if {$failed} {
    puts $overflow "router stopped: $message"
}
close $overflow
puts "global_route.tcl: overflow $tracks tracks on $places gcell edges"
# Overflow stops the flow unless tb/pending lists it as an open item, in
# which case the detailed router's own violation count decides.
set listed [expr {[info exists ::env(OVERFLOW_LISTED)] && $::env(OVERFLOW_LISTED) > 0}]
if {$failed || ($tracks > 0 && !$listed)} {
    write_db $out/chest_congested.odb
    write_def $out/chest.def
    error "global_route.tcl: overflow $tracks tracks on $places gcell edges"
}
if {$tracks > 0} {
    puts "global_route.tcl: overflow of $tracks tracks listed in tb/pending, routing goes on"
}
if {$tracks == 0 && $listed} {
    error "global_route.tcl: no overflow left under the row flow_global_overflow of tb/pending: remove the row"
}

estimate_parasitics -global_routing
report_wire_length -summary
report_design_area
report_stage_timing $out

write_db $out/chest.odb
write_def $out/chest.def
