# CHEST constraints of one mode as the chip applies them, resolved on the extracted layout
# All three corners are loaded, so that each port budget's reference register
# is the one nearest the mean clock arrival at every corner.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(FLOW_STAGE_OUT)
set mode $::env(SIGNOFF_MODE)
set_thread_count $::env(THREADS)

define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_DB)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc $out/chest_$mode.sdc
