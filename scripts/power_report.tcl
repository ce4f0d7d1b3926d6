# Standard-cell power of the final layout at the typical corner, one line a scenario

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

# Macros are left out of the ratios, which count standard cells only.
set report [open $::env(POWER_OUT)/power.txt w]
puts $report "# scenario total_mw macro_mw standard_cell_mw"
foreach scenario $::env(POWER_SCENARIOS) {
    set saif $::env(POWER_OUT)/$scenario.saif
    if {![file exists $saif]} {
        error "power_report.tcl: $saif is missing"
    }
    read_saif -scope TOP/chest_tb/dut $saif
    report_activity_annotation
    set text [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
    set file [open $::env(POWER_OUT)/$scenario.power.txt w]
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
}
close $report
puts "power: [expr {[clock seconds] - $start}] s"
