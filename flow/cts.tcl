# CHEST clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(PLACE_DB)
set_dont_use $::env(FLOW_DONT_USE)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

# tree
# The macro clock pins sit on the free clock behind their wrappers, so the
# builder hangs them on the register tree and balances them with the flops.
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter]
if {[info exists ::env(PRE_CTS_TCL)]} {
    source $::env(PRE_CTS_TCL)
}
clock_tree_synthesis {*}$cts_args

# gates behind the ports in the plain cell
# A gate enable can come from an input port within its budget, as the RE
# handshake does into the input data gate. The tree sizes such gates and their
# copies to the DC cells, which ask 85 to 130 ps of enable setup at the slow
# corner. The plain cell of about the same drive asks 40 to 75 ps, and the gates
# keep it through repair, so that their registers stay on the leaf clock and
# within the port skew limit.
set port_gates {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "ENA"} {
        continue
    }
    lappend port_gates [get_property $end instance]
}
if {[llength $port_gates] == 0} {
    error "cts.tcl: no clock gate enable found behind an input port"
}
foreach gate $port_gates {
    set master [get_property [get_property $gate liberty_cell] name]
    if {[regsub {^ICGx[0-9p]+DC_} $master ICGx5_ plain]} {
        replace_cell $gate $plain
    }
    set_dont_touch $gate
    puts "cts.tcl: [get_full_name $gate] $master -> [get_property [get_property $gate liberty_cell] name]"
}

# constraints again, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_stage_timing $out

write_db $out/chest.odb
write_def $out/chest.def
write_sdc $out/chest.sdc
