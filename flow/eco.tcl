# CHEST timing ECO on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Cells of the paths that miss, without synchronizers, clock gates and macros.
# Scan registers are included, since an SLVT register launches earlier.
proc path_cells {delay corner} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 \
                     -endpoint_path_count 1 -slack_max -0.0 -sort_by_slack] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_property $pin instance]
            set master [get_property [get_property $cell liberty_cell] name]
            if {[regexp {^(DFF|ICG|fake)} $master]} {
                continue
            }
            dict set cells [get_full_name $cell] $cell
        }
    }
    return $cells
}

proc cell_outline {} {
    set outline {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend outline [list [$inst getName] [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
    }
    return $outline
}

# SLVT on the last paths that miss
# The few ends left short after routing run through adder rows and hold
# buffers of the regular and low thresholds. An SLVT cell has the same
# footprint, pins and routes, so the swap needs no new routing. A swap that
# breaks hold at the fast corner is taken back and not tried again, and the
# next round goes on with the other cells of the paths that still miss.
set outline [cell_outline]
report_worst_slack -max -digits 1
set swapped [dict create]
set held [dict create]
set eco_rounds 4
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    dict for {name cell} [path_cells max slow] {
        if {[dict exists $held $name]} {
            continue
        }
        set master [get_property [get_property $cell liberty_cell] name]
        if {![regsub {_(R|L)$} $master _SL faster]} {
            continue
        }
        replace_cell $cell $faster
        dict set swapped $name [list $cell $master]
        incr changed
    }
    dict for {name cell} [path_cells min fast] {
        if {[dict exists $swapped $name]} {
            replace_cell $cell [lindex [dict get $swapped $name] 1]
            dict unset swapped $name
            dict set held $name 1
        }
    }
    puts "eco.tcl: round $round, $changed swaps, [dict size $held] taken back in all"
    report_worst_slack -max -digits 1
    if {$changed == 0} {
        break
    }
}

if {[cell_outline] ne $outline} {
    error "eco.tcl: a cell was added, removed, moved or changed in size"
}
puts "eco.tcl: [dict size $swapped] cells swapped to SLVT"
set report [open $out/swapped.txt w]
dict for {name swap} $swapped {
    puts $report "$name [lindex $swap 1]"
}
close $report
report_stage_timing $out

write_db $out/chest.odb
