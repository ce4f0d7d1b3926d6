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

# Cells of a path that can take a faster threshold, slowest stage first,
# without synchronizers, clock gates and macros. Scan registers are included,
# since a faster register launches earlier.
proc swap_candidates {path} {
    set stages {}
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_property $pin instance]
            set master [get_property [get_property $cell liberty_cell] name]
            if {![regexp {^(DFF|ICG|fake)} $master] && [regexp {_(R|L)$} $master]} {
                lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
}

proc faster_master {master} {
    if {[regsub {_R$} $master _L faster]} {
        return $faster
    }
    regsub {_L$} $master _SL faster
    return $faster
}

proc hold_slack_through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach path [find_timing_paths -path_delay min -corner fast -through $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc cell_outline {} {
    set outline {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend outline [list [$inst getName] [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
    }
    return $outline
}

# Faster thresholds on the last paths that miss
# The few ends left short after routing run through adder rows and hold
# buffers. A faster threshold has the same footprint, pins and routes, so the
# swap needs no new routing. Each swap goes one step (RVT to LVT, LVT to SLVT)
# on one cell, slowest stage of the worst path first, and is taken back at
# once if a path through that cell then misses hold at the fast corner. An
# end's short and long paths often run through the same cells, where hold
# buffers stand beside the adders, so one cell's swap can be kept while
# another's breaks hold. The end is left once it meets setup with
# eco_setup_margin to spare, which covers part of the difference between this
# extraction and sign-off's.
set outline [cell_outline]
report_worst_slack -max -digits 1
set original [dict create]
set held [dict create]
set tried 0
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                     -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack] {
        set endpoint [get_property $end endpoint]
        foreach name [swap_candidates $end] {
            if {[dict exists $held $name]} {
                continue
            }
            set cell [get_cells $name]
            set master [get_property [get_property $cell liberty_cell] name]
            replace_cell $cell [faster_master $master]
            incr tried
            if {[hold_slack_through $cell] < 0} {
                replace_cell $cell $master
                dict set held $name 1
                continue
            }
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
            incr changed
            set path [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
            if {[get_property $path slack] >= $eco_setup_margin} {
                break
            }
        }
    }
    puts "eco.tcl: round $round, $changed swaps kept, $tried tried, [dict size $held] held back"
    report_worst_slack -max -digits 1
    if {$changed == 0} {
        break
    }
}

if {[cell_outline] ne $outline} {
    error "eco.tcl: a cell was added, removed, moved or changed in size"
}
puts "eco.tcl: [dict size $original] cells swapped to a faster threshold"
set report [open $out/swapped.txt w]
dict for {name master} $original {
    puts $report "$name $master [get_property [get_property [get_cells $name] liberty_cell] name]"
}
close $report
report_stage_timing $out

write_db $out/chest.odb
