# First-pass operand-to-row paths: clock latency, common point, skew and slack at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(REPORT_STAGE)
set_thread_count $::env(THREADS)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

# clock path of a register, from the port to its clock pin
proc clock_chain {pin} {
    set chain [list $pin]
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set input [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input && (name == A || name == CLK)"]
        lappend chain $driver $input
        set pin $input
    }
    return [lreverse $chain]
}

# Operands are the dot-stage products and the register read, rows the
# antenna-stage registers that a write pick adds into the banks.
set groups {
    operands_to_rows {{u_acorr.reduced_q* u_acorr.u_sum.selected*} {u_acorr.u_sum.product*}}
    rows_to_banks {{u_acorr.u_sum.product*} {u_acorr.u_sum.g_kind*}}
}
set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage, corner $corner"
foreach {group ends} $groups {
    set from [get_pins -of_objects [get_cells [lindex $ends 0]] -filter "is_register_clock"]
    set to [get_pins -of_objects [get_cells [lindex $ends 1]] -filter "direction == input && name == D"]
    foreach check {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 100000 \
                       -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "clock_paths.tcl: no $check path in $group"
        }
        set slacks [lmap path $paths {get_property $path slack}]
        set missed [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
        set worst [lindex $paths 0]
        puts $report [format "%s %s: %d ends, worst %.1f ps, %d under 0, tenth %.1f ps" $group \
                          [expr {$check eq "max" ? "setup" : "hold"}] [llength $paths] [lindex $slacks 0] $missed \
                          [lindex $slacks [expr {min(9, [llength $slacks] - 1)}]]]
        if {$stage eq "place"} {
            continue
        }

        # clocks of the worst path
        set launch [get_pins -of_objects [get_property [get_property $worst startpoint] instance] -filter "is_register_clock"]
        set capture [get_pins -of_objects [get_property [get_property $worst endpoint] instance] -filter "is_register_clock"]
        set launch_chain [clock_chain $launch]
        set capture_chain [clock_chain $capture]
        set common [lindex $launch_chain 0]
        foreach a $launch_chain b $capture_chain {
            if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
                break
            }
            set common $a
        }
        set common_arrival [expr {[get_property $common is_port] ? 0.0 : [get_property $common arrival_max_rise]}]
        set launch_arrival [get_property $launch arrival_max_rise]
        set capture_arrival [get_property $capture arrival_max_rise]
        puts $report [format "  %s -> %s" [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        puts $report [format "  launch clock %.1f ps, capture clock %.1f ps, skew %.1f ps, common point %s at %.1f ps, unshared %.1f and %.1f ps" \
                          $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] [get_full_name $common] \
                          $common_arrival [expr {$launch_arrival - $common_arrival}] [expr {$capture_arrival - $common_arrival}]]
        puts $report "  launch gates: [lmap pin $launch_chain {expr {[string match *GCLK [get_full_name $pin]] ? [get_full_name [get_property $pin instance]] : [continue]}}]"
        puts $report "  capture gates: [lmap pin $capture_chain {expr {[string match *GCLK [get_full_name $pin]] ? [get_full_name [get_property $pin instance]] : [continue]}}]"
    }
}

# hold buffers on the operand-to-row paths
set cone [get_fanin -to [get_pins -of_objects [get_cells u_acorr.u_sum.product*] -filter "name == D"] -only_cells -flat]
set buffers [llength [lmap cell $cone {expr {[string match hold* [get_full_name $cell]] ? $cell : [continue]}}]]
puts $report "hold buffers on operand-to-row paths: $buffers"
close $report
