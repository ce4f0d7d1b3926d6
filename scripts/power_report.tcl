# Power of the final layout at the typical corner, one line a scenario, with every instance's share

set start [clock seconds]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# connectivity for the breakdown by unit
# One line an instance: name, master, then pin, direction and net for every
# signal pin. Ports follow on lines that begin with "port".
set out $::env(POWER_OUT)
set block [ord::get_db_block]
set file [open $out/connectivity.part w]
foreach db_inst [$block getInsts] {
    set line [list [$db_inst getName] [[$db_inst getMaster] getName]]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend line [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    puts $file [join $line " "]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $file "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
}
close $file
file rename -force $out/connectivity.part $out/connectivity.txt

# registers and their pins other than the clock
set scene [sta::cmd_scene]
set cells [get_cells *]
set registers {}
set still_pins {}
foreach inst $cells {
    if {![string match {*DF*_ASAP7*} [get_property $inst ref_name]]} {
        continue
    }
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend still_pins $pin
        }
    }
}

# Macros are left out of the ratios, which count standard cells only.
set saif_dir [expr {[info exists ::env(POWER_SAIF_DIR)] ? $::env(POWER_SAIF_DIR) : $out}]
set report [open $out/power.txt w]
puts $report "# scenario total_mw macro_mw standard_cell_mw"
foreach scenario $::env(POWER_SCENARIOS) {
    set saif $saif_dir/$scenario.saif
    if {![file exists $saif]} {
        error "power_report.tcl: $saif is missing"
    }
    read_saif -scope TOP/chest_tb/dut $saif
    report_activity_annotation
    set text [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
    set file [open $out/$scenario.power.txt w]
    puts $file $text
    close $file
    set total_w ""
    set macro_w ""
    foreach line [split $text "\n"] {
        if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total_w $value
        }
        if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro_w $value
        }
    }
    if {![string is double -strict $total_w] || ![string is double -strict $macro_w]} {
        error "power_report.tcl: no Total or Macro line in the power report of $scenario"
    }
    puts $report [format "%s %.4f %.4f %.4f" $scenario [expr {$total_w * 1e3}] \
        [expr {$macro_w * 1e3}] [expr {($total_w - $macro_w) * 1e3}]]
    flush $report

    # Power of every instance, then the registers' clock-pin power alone,
    # read with every other register pin held still. The next read_saif sets
    # those pins again.
    set rows {}
    foreach inst $cells {
        lappend rows [get_full_name $inst] [get_property $inst ref_name] [sta::instance_power $inst $scene]
    }
    set_power_activity -pins $still_pins -activity 0 -duty 0
    set clock_pin [dict create]
    foreach inst $registers {
        dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
    }
    set file [open $out/$scenario.instances.part w]
    puts $file "# instance master internal_w switching_w leakage_w total_w clock_pin_w"
    foreach {name master power} $rows {
        set pin_w [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
        puts $file [format "%s %s %.6e %.6e %.6e %.6e %.6e" $name $master {*}[lrange $power 0 3] $pin_w]
    }
    close $file
    file rename -force $out/$scenario.instances.part $out/$scenario.instances.txt
    puts "power: $scenario at [expr {[clock seconds] - $start}] s"
}
close $report
puts "power: [expr {[clock seconds] - $start}] s"
