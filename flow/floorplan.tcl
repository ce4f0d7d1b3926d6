# CHEST floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# A layout variant changes a setting or two, for the runs that show how far
# timing moves with a small change of the floorplan.
if {[info exists ::env(FLOORPLAN_VARIANT)] && $::env(FLOORPLAN_VARIANT) ne ""} {
    source $::env(FLOORPLAN_VARIANT)
}
source $flow_dir/libraries.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# technology, cells and macros
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_flow_liberty

# netlist and constraints
read_verilog $::env(NETLIST)
link_design chest
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

# frozen outline, and the utilization that it gives this netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set standard_area [expr {$standard_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.4f" \
    $standard_area $macro_area $core_width $core_height \
    [expr {($standard_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins first, so that the middle-band macros can stand under their interfaces
source $flow_dir/pins.tcl
source $flow_dir/macros.tcl

# scan flops
source $flow_dir/scan_swap.tcl

# taps and power
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y
source $flow_dir/pdn.tcl

write_db $out/chest.odb
write_def $out/chest.def
report_design_area
