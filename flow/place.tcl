# CHEST placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_db $::env(FLOORPLAN_DB)
read_flow_liberty
set_dont_use $::env(FLOW_DONT_USE)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

# first placement, for the scan chains only
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# timing-driven placement of the stitched netlist
# The placer aims its routes below the raw tracks, nearer to what global
# routing keeps after its layer adjustment.
global_placement -timing_driven -routability_driven -density $place_density -routability_target_rc_metric $place_routability_target
estimate_parasitics -placement

# The density screens of the floorplan serve global placement alone. The
# placement check takes a screen over fixed tap cells for a fault, so they are
# taken out before the cells are legalized.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# port buffers and electrical repair
# buffer_ports passes over inputs under case analysis, so scan_en and test_mode
# get their buffers from repair_design's fan-out and slew repair instead.
buffer_ports -inputs -outputs
repair_design

# setup at the slow corner, ideal clocks
# The first pass's compressor rows run through six or seven full adders, a cell
# that comes in one size only, and the tree adds about 20 ps of variation on
# the unshared part of their clock paths. Setup is repaired here already, while
# cells can still move, with that much in hand.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement -verbose

# reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -max > $out/worst_slack.txt
report_tns >> $out/worst_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks clk] -group_path_count 5 -digits 1 > $out/setup_clk.txt
report_checks -path_delay max -from [get_clocks pclk] -to [get_clocks pclk] -group_path_count 5 -digits 1 > $out/setup_pclk.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/chest.odb
write_def $out/chest.def
write_verilog $out/chest.v
