# Static IR drop of the final layout for each power scenario, fed from the bump feed points

set start [clock seconds]
set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply pins at the bump feed points
# The grid's own pins cover every M9 strap. They are replaced by small pins at
# the feed points that the floorplan wrote, so that current enters only under bumps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round(0.8 * $dbu)}]
set sources {}
set bumps [open $::env(IR_BUMPS)]
while {[gets $bumps line] >= 0} {
    if {[regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net_name points]} {
        dict set sources $net_name [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points]
    }
}
close $bumps
foreach net_name {VDD VSS} {
    if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
        error "ir_scenarios.tcl: no feed point of $net_name in $::env(IR_BUMPS)"
    }
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
        error "ir_scenarios.tcl: $net_name has no block pin"
    }
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex $bterms 0]
    foreach {match x y} [dict get $sources $net_name] {
        set bpin [odb::dbBPin_create $bterm]
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        $bpin setPlacementStatus FIRM
    }
    puts "ir: $net_name fed at [expr {[llength [dict get $sources $net_name]] / 3}] points"
}

# Macro power: the figure when enabled, a tenth of it otherwise, by the enable duty of the run.
set enabled_mw {fakeram_256x128 3.0 fakeram_256x64 1.8 fakeram7_64x256 2.5 fakeregfile_64x64 1.2}
set enable_pins {fakeram_256x128 {ce_in} fakeram_256x64 {ce_in} fakeram7_64x256 {ce_in} fakeregfile_64x64 {wen_in ren_in}}

set report [open $::env(IR_REPORT) w]
puts $report "# scenario net worst_drop_mv worst_drop_pct"
set supply $::env(IR_SUPPLY)
set saif_dir [expr {[info exists ::env(IR_SAIF_DIR)] ? $::env(IR_SAIF_DIR) : $out}]
foreach scenario $::env(IR_SCENARIOS) {
    set saif $saif_dir/$scenario.saif
    if {![file exists $saif]} {
        error "ir_scenarios.tcl: $saif is missing"
    }
    read_saif -scope TOP/chest_tb/dut $saif
    set macro_total 0.0
    foreach db_inst [[ord::get_db_block] getInsts] {
        if {![[$db_inst getMaster] isBlock]} {
            continue
        }
        set inst [sta::find_instance [$db_inst getName]]
        set master [[$db_inst getMaster] getName]
        set duty 0.0
        foreach pin_name [dict get $enable_pins $master] {
            set pin [get_pins [get_full_name $inst]/$pin_name]
            set duty [expr {$duty + [lindex [get_property $pin activity] 1]}]
        }
        set duty [expr {min(1.0, $duty)}]
        set power_mw [expr {[dict get $enabled_mw $master] * ($duty + 0.1 * (1.0 - $duty))}]
        set macro_total [expr {$macro_total + $power_mw}]
        set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$power_mw * 1e-3}]
    }
    puts [format "ir: %s macros %.3f mW at %d s" $scenario $macro_total [expr {[clock seconds] - $start}]]
    foreach net_name {VDD VSS} {
        set voltages $out/$scenario.$net_name.voltage.csv
        analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltages
        set worst 0.0
        set file [open $voltages]
        gets $file
        while {[gets $file line] >= 0} {
            set fields [split $line ,]
            set volts [lindex $fields end]
            if {![string is double -strict $volts]} {
                error "ir_scenarios.tcl: unparsed line in $voltages: $line"
            }
            set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
            set worst [expr {max($worst, $drop)}]
        }
        close $file
        puts $report [format "%s %s %.3f %.4f" $scenario $net_name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]
    }
}
close $report
