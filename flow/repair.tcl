# CHEST timing repair behind the clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/hold.tcl
set out $::env(FLOW_STAGE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_flow_corners
read_db $::env(CTS_DB)
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
estimate_parasitics -placement

if {[info exists ::env(POST_CTS_TCL)]} {
    source $::env(POST_CTS_TCL)
}

# late clocks for the set selection's SNR results
# The SNR tests end in snr_hit and use_max after about 600 ps of multiplier
# rows and carry network, launched from registers on the same unit clock, while
# the paths out of both registers have over 100 ps to spare. Their clock pins
# therefore get buffers of their own after the tree, until the clock reaches
# them late_clock_delay later than before.
set late_clock_registers {u_acorr.u_select.snr_hit u_acorr.u_select.use_max}
set late_clock_delay 45
set late_clock_buffer BUFx2_ASAP7_75t_R
set late_clock_limit 4

proc delay_clock_pins {pins delay buffer limit} {
    set block [ord::get_db_block]
    set micron [$block getDefUnits]
    set start 0
    foreach pin $pins {
        set start [expr {max($start, [get_property $pin arrival_max_rise])}]
    }
    set x 0
    set y 0
    foreach pin $pins {
        set location [[$block findInst [get_full_name [get_property $pin instance]]] getLocation]
        set x [expr {$x + [lindex $location 0] / double($micron) / [llength $pins]}]
        set y [expr {$y + [lindex $location 1] / double($micron) / [llength $pins]}]
    }
    for {set count 1} {$count <= $limit} {incr count} {
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        set name late_clock_[incr ::late_clock_buffers]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        set arrival 0
        foreach pin $pins {
            set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        }
        if {$arrival - $start >= $delay} {
            break
        }
    }
    puts "repair.tcl: [llength $pins] clock pins on $net later by [format %.1f [expr {$arrival - $start}]] ps"
}

set ::late_clock_buffers 0
set late_pins {}
foreach register $late_clock_registers {
    lappend late_pins {*}[get_pins -of_objects [get_cells $register*] -filter "is_register_clock"]
}
if {[llength $late_pins] != [llength $late_clock_registers]} {
    error "repair.tcl: [llength $late_pins] clock pins found for $late_clock_registers"
}
foreach net [lsort -unique [lmap pin $late_pins {get_full_name [get_nets -of_objects $pin]}]] {
    set group [lmap pin $late_pins {expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]}}]
    delay_clock_pins $group $late_clock_delay $late_clock_buffer $late_clock_limit
}

# late clock for the output data gate
# est_ready reaches the enable of the output data gate through its 300 ps
# budget. That gate and its copies hang straight on the root gate's copies and
# lead their registers by a buffer level, and the large gate cell asks 86 ps of
# setup, so the enable missed by 7 to 20 ps. Their clock pins get buffers of
# their own. The output registers behind them then launch later by the same
# amount, which the est_* output budget has room for.
set late_gate_pins [get_pins -quiet {u_out.u_data_gate.u_icg/CLK clone_*_u_out_u_data_gate_u_icg/CLK}]
if {[llength $late_gate_pins] == 0} {
    error "repair.tcl: no clock pin found for the output data gate"
}
foreach net [lsort -unique [lmap pin $late_gate_pins {get_full_name [get_nets -of_objects $pin]}]] {
    set group [lmap pin $late_gate_pins {expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]}}]
    delay_clock_pins $group $late_clock_delay $late_clock_buffer $late_clock_limit
}

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# scan enable tree
# The tree moves and copies the clock gates, so their test-enable pins end up
# far out on the scan_en tree. Case analysis holds scan_en and test_mode
# constant, and the timer then prices no wire on their nets, so their slew is
# repaired with the case analysis lifted, and with a margin for the routes.
set test_margin 20
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $test_margin -cap_margin $test_margin
read_sdc $::env(SDC)
estimate_parasitics -placement

# hold at both corners
# Hold repair covers the macro inputs too, whose views ask 50 ps of hold at
# either corner because they are typical views.
take_back_late_hold_buffers [expr {$hold_buffer_slow + $hold_setup_reserve}]
estimate_parasitics -placement
buffer_hold_branches $hold_margin $hold_buffer $hold_buffer_fast $hold_buffer_slow $hold_setup_reserve $hold_branch_most
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_stage_timing $out

write_db $out/chest.odb
write_def $out/chest.def
