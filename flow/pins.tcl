# CHEST pin placement and the pin-order hand-off file

# Ports of one interface in the neighbor's order: valid, ready, the sideband from
# its most significant bit, then the data from bit 0 eastward.
proc interface_order {valid ready sideband data} {
    set order [list $valid $ready]
    foreach field $sideband {
        set bits [lsort -integer -decreasing [bus_bits $field]]
        if {[llength $bits] == 0} {
            lappend order $field
        } else {
            foreach bit $bits {
                lappend order "$field\[$bit\]"
            }
        }
    }
    foreach bit [lsort -integer -increasing [bus_bits $data]] {
        lappend order "$data\[$bit\]"
    }
    return $order
}

# Bit indexes of a bus port, empty for a scalar port.
proc bus_bits {name} {
    set prefix "$name\["
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[string first $prefix $port] == 0 && [string index $port end] eq "\]"} {
            set bit [string range $port [string length $prefix] end-1]
            if {[string is integer -strict $bit]} {
                lappend bits $bit
            }
        }
    }
    return $bits
}

proc expand_ports {names} {
    set order {}
    foreach name $names {
        set bits [bus_bits $name]
        if {[llength $bits] == 0} {
            lappend order $name
        } else {
            foreach bit [lsort -integer -decreasing $bits] {
                lappend order "$name\[$bit\]"
            }
        }
    }
    return $order
}

# north edge, west to east
set north_order [concat \
    [interface_order cov_valid cov_ready {cov_carrier cov_coreset cov_beat cov_last} cov_data] \
    [interface_order est_valid est_ready {est_carrier est_coreset est_symbol est_rb est_sc est_last} est_data] \
    [interface_order re_valid re_ready {re_carrier re_frame re_slot re_symbol re_first re_last} re_data]]

# west edge, north to south, with clk near the middle of the edge
set west_upper [expand_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
    scan_en test_mode scan_in scan_out}]
set west_lower [expand_ports {rst_n pclk presetn}]

set placed [concat $north_order $west_upper clk $west_lower]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        error "pins.tcl: port [$bterm getName] has no place in the pin plan"
    }
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [[ord::get_db_block] getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Pins sit on their layer's tracks: M5 at 0.012 + 0.048 k in x, M4 at 0.012 + 0.048 k in y.
set track 0.048
set track_offset 0.012

set north_count [llength $north_order]
set north_pitch [expr {floor(($core_x1 - $core_x0) / $north_count / $track) * $track}]
set north_start [expr {($core_x0 + $core_x1 - ($north_count - 1) * $north_pitch) / 2}]
set north_start [expr {$track_offset + round(($north_start - $track_offset) / $track) * $track}]

set pin_order_file [open $out/chest.pins w]
puts $pin_order_file "# edge index port layer x y (um); north runs west to east, west runs north to south"
set index 0
foreach name $north_order {
    set x [expr {$north_start + $index * $north_pitch}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
    puts $pin_order_file [format "north %d %s %s %.3f %.3f" $index $name $north_pin_layer $x $die_top]
    incr index
}

set west_middle [expr {$track_offset + round((($core_y0 + $core_y1) / 2 - $track_offset) / $track) * $track}]
set west_pitch [expr {floor(($west_middle - $core_y0) / ([llength $west_upper] + 1) / $track) * $track}]
set west_order [concat $west_upper clk $west_lower]
set index 0
foreach name $west_order {
    set y [expr {$west_middle + ([llength $west_upper] - $index) * $west_pitch}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    puts $pin_order_file [format "west %d %s %s %.3f %.3f" $index $name $west_pin_layer 0 $y]
    incr index
}
close $pin_order_file
