# CHEST timing view of one corner, from the extracted parasitics
# Each corner runs in a session of its own: with several corners loaded, the
# fast view takes the slow corner's clock-to-output delays and hides hold misses.
# The constraints come without set_driving_cell, so that the clock port's
# driver can't enter the model's arcs.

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
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name chest_$corner $out/chest_$corner.lib
