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
