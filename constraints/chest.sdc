# CHEST timing constraints (ps, fF)

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "chest.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

if {$mode eq "func"} {
    set clk_period 677.9
    set pclk_period 5000.0
} else {
    set clk_period 10000.0
    set pclk_period 10000.0
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so their own delays get 10% on top
# of the variation that the other cells carry.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# test mode
if {$mode eq "func"} {
    # Functional operation holds the scan enable and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift holds the scan enable on and takes the port resets directly.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc constrain_ports {outside budget ports} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set stream_ports {re_* est_* cov_*}
set apb_ports {apb_*}
set scan_ports {scan_in[*] scan_out[*]}

if {$mode eq "func"} {
    # RE input stream
    constrain_ports $clk_outside 270 {re_*}

    # estimate and covariance streams
    constrain_ports $clk_outside 300 {est_*}
    constrain_ports $clk_outside 300 {cov_*}

    # APB
    constrain_ports $pclk_outside 2250 {apb_*}

    # scan ports, chains 0 to 13 on clk and 14 and 15 on pclk
    set clk_scan_in {}
    set clk_scan_out {}
    for {set chain 0} {$chain < 14} {incr chain} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
    # The specification gives the scan ports no budget, and with scan_en low
    # they reach only deselected scan inputs, so they get a bound of one period
    # of their chain's clock instead, and no hold check.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports $clk_scan_in]
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports $clk_scan_out]
    set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {scan_in[14] scan_in[15]}]
    set_max_delay $pclk_period -ignore_clock_latency -to [get_ports {scan_out[14] scan_out[15]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
    # ports in scan shift
    # The specification gives no port budget in shift, and the tester runs every
    # port at the shift clock, so each port gets a bound of one shift period
    # instead of a port delay, and no hold check.
    set shifted [concat $stream_ports $apb_ports $scan_ports]
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports -quiet $shifted -filter "direction == input"]
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports -quiet $shifted -filter "direction == output"]
    set_false_path -hold -from [get_ports -quiet $shifted -filter "direction == input"]
    set_false_path -hold -to [get_ports -quiet $shifted -filter "direction == output"]
}

# asynchronous resets
# Both resets are asynchronous at the port and pass synchronizers inside, so they
# get a bound of one core period instead of a port budget, and no hold check.
set async_bound $clk_period
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The two clocks are asynchronous. Each crossing ends at a synchronizer, or is held
# data whose request passes a two-stage synchronizer before any register of the
# other side uses the data, which leaves the data two core periods less setup.
# A bound of 1.5 core periods keeps half a period of that for skew and setup.
# Hold between the clocks has no meaning.
set crossing_bound [expr {1.5 * $clk_period}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
