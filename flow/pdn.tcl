# CHEST power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, sparse straps and the top mesh
# The M8 and M9 mesh lies under a bump array of 50 um pitch, VDD and VSS
# alternating as a checkerboard. Straps below M8 stay sparse to leave tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing above M6, so these
# connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points
# Each bump is modeled by points on its own rail's M9 straps under a 25 um pad.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
}

set bumps [open $out/bumps.toml w]
puts $bumps "# bump feed points on the M9 straps, one line for each bump: net, centre x, centre y"
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        puts $bumps [format "# %s %.3f %.3f" $net_name $x $y]
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_x strap_y0 strap_y1
            if {abs($strap_x - $x) > $bump_pad / 2} {
                continue
            }
            foreach offset {-10.0 0.0 10.0} {
                set point_y [expr {$y + $offset}]
                if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
                    dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[llength [dict get $points $net_name]] == 0} {
        error "pdn.tcl: no M9 strap of $net_name lies under a bump"
    }
    puts $bumps "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $bumps
