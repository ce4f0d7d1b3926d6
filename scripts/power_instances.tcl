# Power of every instance in each scenario, and the netlist's connectivity, for the breakdown by unit

set start [clock seconds]
set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)
set saif_dir $::env(POWER_SAIF_DIR)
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
read_spef $::env(POWER_SPEF)
puts "instances: design read at [expr {[clock seconds] - $start}] s"

# connectivity
# One line an instance: name, master, then pin, direction and net for every
# signal pin; ports follow as lines that begin with "port".
if {[info exists ::env(POWER_CONNECTIVITY)] && $::env(POWER_CONNECTIVITY) ne ""} {
    set block [ord::get_db_block]
    set file [open $::env(POWER_CONNECTIVITY).part w]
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
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $file "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    close $file
    file rename -force $::env(POWER_CONNECTIVITY).part $::env(POWER_CONNECTIVITY)
    puts "instances: connectivity written at [expr {[clock seconds] - $start}] s"
}

# Registers are the cells with a CLK pin and a data pin. Their clock-pin power
# is read in a second pass with every other pin held still.
set scene [sta::cmd_scene]
set cells [get_cells *]
set registers {}
set still_pins {}
foreach inst $cells {
    set master [get_property $inst ref_name]
    if {![string match {*DF*_ASAP7*} $master]} {
        continue
    }
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend still_pins $pin
        }
    }
}
puts "instances: [llength $cells] cells, [llength $registers] registers"

foreach scenario $::env(POWER_SCENARIOS) {
    set saif $saif_dir/$scenario.saif
    if {![file exists $saif]} {
        error "power_instances.tcl: $saif is missing"
    }
    read_saif -scope TOP/chest_tb/dut $saif
    report_activity_annotation
    set file [open $out/$scenario.instances.part w]
    puts $file "# instance master internal_w switching_w leakage_w total_w clock_pin_w"
    set clock_pin {}
    set total 0.0
    foreach inst $cells {
        set power [sta::instance_power $inst $scene]
        set total [expr {$total + [lindex $power 3]}]
        lappend rows [get_full_name $inst] [get_property $inst ref_name] $power
    }
    set_power_activity -pins $still_pins -activity 0 -duty 0
    foreach inst $registers {
        dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
    }
    foreach {name master power} $rows {
        set pin_w [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
        puts $file [format "%s %s %.6e %.6e %.6e %.6e %.6e" $name $master {*}[lrange $power 0 3] $pin_w]
    }
    set rows {}
    close $file
    file rename -force $out/$scenario.instances.part $out/$scenario.instances.txt
    puts [format "instances: %s %.4f mW over all cells at %d s" $scenario [expr {$total * 1e3}] \
        [expr {[clock seconds] - $start}]]
}
