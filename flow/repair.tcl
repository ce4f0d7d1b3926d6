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

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# port buffers again
# Setup repair may take out a port's buffer where the functional constraints
# leave the port's paths untimed, as for a scan input, and every data port
# must meet a buffer first. The clock ports and the ports under case analysis
# keep the trees that the tree builder and repair_design give them.
set port_buffers 0
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en test_mode}} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {get_property $pin instance}]
    } else {
        set cells [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {get_property $pin instance}]
    }
    set bare [llength $cells]
    foreach cell $cells {
        if {[get_property [get_property $cell liberty_cell] is_buffer]} {
            incr bare -1
        }
    }
    if {$bare > 0} {
        insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer_net
        incr port_buffers
    }
}
puts "repair.tcl: $port_buffers ports buffered again"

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
