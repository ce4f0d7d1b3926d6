# CHEST timing of one corner on the extracted parasitics, with the project's constraints

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(FLOW_STAGE_OUT)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max -digits 1 > $out/timing_$corner.txt
report_tns -max -digits 1 >> $out/timing_$corner.txt
report_worst_slack -min -digits 1 >> $out/timing_$corner.txt
report_tns -min -digits 1 >> $out/timing_$corner.txt
report_clock_skew -digits 1 >> $out/timing_$corner.txt
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $out/paths_$corner.txt
