# CHEST macro placement, found by master and instance path

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc expect_count {insts count what} {
    if {[llength $insts] != $count} {
        error "macros.tcl: expected $count $what, found [llength $insts]"
    }
}

proc path_matches {inst pattern what} {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name]} {
        error "macros.tcl: $what [$inst getName] does not lie under $pattern"
    }
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Mean x of the placed pins whose port names start with a prefix.
proc pins_center {prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string first $prefix [$bterm getName]] == 0} {
            set box [$bterm getBBox]
            set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "macros.tcl: no placed pin starts with $prefix"
    }
    return [expr {$total / $count}]
}

set pilots [macros_of fakeram_256x128]
set coefficients [macros_of fakeram_256x64]
set state [macros_of fakeram7_64x256]
set fifo [macros_of fakeregfile_64x64]
expect_count $pilots $pilot_columns "pilot buffer macros (fakeram_256x128)"
expect_count $state 1 "state macro (fakeram7_64x256)"
expect_count $fifo 2 "FIFO macros (fakeregfile_64x64)"
foreach inst $pilots {
    path_matches $inst "u_pbuf*" "pilot macro"
}
path_matches [lindex $state 0] "u_trk*" "state macro"
foreach inst $fifo {
    path_matches $inst "u_out*" "FIFO macro"
}

# coefficient stacks by lane
# The lane count follows from the netlist. Half the stacks go to each end of the
# row, so it must be even.
set lanes [expr {[llength $coefficients] / $stack_macros}]
if {$lanes < 2 || $lanes % 2 || [llength $coefficients] != $lanes * $stack_macros} {
    error "macros.tcl: [llength $coefficients] coefficient macros (fakeram_256x64) make no even number of $stack_macros-macro stacks"
}
set stacks {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set stack {}
    foreach inst $coefficients {
        if {[regexp "^\[gu\]_lane\\\[$lane\\\]\\." [string map {\\ {}} [$inst getName]]]} {
            lappend stack $inst
        }
    }
    expect_count $stack $stack_macros "coefficient macros of lane $lane"
    lappend stacks $stack
}
puts "macros.tcl: $lanes lanes, [expr {$lanes + $pilot_columns}] columns in the south row"

# south row, west to east: the west half of the stacks, the pilot macros, the east half
# The fakeram pins lie on the west edge of the macro. Columns face each other in
# pairs, the west one mirrored, so that both pin fields open onto one channel,
# and the pairs stand back to back. Neighbouring macros keep a small gap, less
# than a site row or four sites, because at a shared edge their M4 supply rails
# and obstructions meet and the end pins of a stacked macro cannot be reached.
set columns [concat [lrange $stacks 0 [expr {$lanes / 2 - 1}]] [lmap inst $pilots {list $inst}] \
    [lrange $stacks [expr {$lanes / 2}] end]]
set column_pairs [expr {[llength $columns] / 2}]
set pair_width [expr {2 * $column_width + $column_channel}]
set pair_pitch [expr {$pair_width + $pair_gap}]
set row_width [expr {$column_pairs * $pair_pitch - $pair_gap}]
if {$row_width > $core_x1 - $core_x0 - 2 * $macro_halo_x} {
    error "macros.tcl: the south macro row ($row_width um) does not fit the core width ([expr {$core_x1 - $core_x0}] um)"
}
set row_x [expr {$core_x0 + (($core_x1 - $core_x0) - $row_width) / 2}]
set column 0
foreach stack $columns {
    set pair [expr {$column / 2}]
    if {$column % 2 == 0} {
        set x [expr {$row_x + $pair * $pair_pitch}]
        set orientation MY
    } else {
        set x [expr {$row_x + $pair * $pair_pitch + $column_width + $column_channel}]
        set orientation R0
    }
    set y $core_y0
    foreach inst $stack {
        place_fixed $inst $x $y $orientation
        set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap}]
    }
    incr column
}

# middle band, against the north band
set band_top [expr {$core_y1 - $north_band}]

# state macro at the west, under the covariance pins, pins facing east
set inst [lindex $state 0]
set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set x [expr {max($core_x0 + $state_macro_margin, [pins_center cov_] - $width / 2)}]
place_fixed $inst $x [expr {$band_top - $height}] MY
set state_box [list [expr {$x + $width}] [expr {$band_top - $height}] [expr {$x + $width + $state_channel}] $band_top]
set state_west [list $core_x0 [expr {$band_top - $height}] $x $band_top]

# FIFO macros as a facing pair under the estimate pins
# The rows of the channel between them are short, and their rails reach the
# grid only where an M5 strap pair crosses them. The channel is therefore
# centred between two strap pairs, the nearest such place to the pins, so that
# each rail is fed at both ends.
set width [expr {double([[[lindex $fifo 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[lindex $fifo 0] getMaster] getHeight]) / $dbu}]
set straps_x0 [expr {$core_x0 + $strap_offset + ($strap_width + $strap_spacing) / 2 + $strap_pitch / 2}]
set center [expr {$straps_x0 + $strap_pitch * round(([pins_center est_] - $straps_x0) / $strap_pitch)}]
set x [expr {$center - $width - $fifo_channel / 2}]
place_fixed [lindex $fifo 0] [expr {$x + $fifo_west_offset}] [expr {$band_top - $height}] MY
place_fixed [lindex $fifo 1] [expr {$x + $width + $fifo_channel}] [expr {$band_top - $height}] R0

# keep-outs: the channels take pin access and hold buffers only
# The core beside the row is kept free of logic as well. The macros block M1 to
# M4, so logic beside a column whose pins face away would reach them on M6
# alone, across the macros, and the global route overflows there.
set side [expr {$row_x - $macro_halo_x - $core_x0}]
if {$side > 0} {
    create_blockage -region [list $core_x0 $core_y0 [expr {$core_x0 + $side}] [expr {$core_y0 + $column_height}]] -soft
    create_blockage -region [list [expr {$core_x1 - $side}] $core_y0 $core_x1 [expr {$core_y0 + $column_height}]] -soft
}
for {set pair 0} {$pair < $column_pairs} {incr pair} {
    set x [expr {$row_x + $pair * $pair_pitch + $column_width}]
    create_blockage -region [list $x $core_y0 [expr {$x + $column_channel}] [expr {$core_y0 + $column_height}]] -soft
}

# No cell may stand in the gaps between pairs, where it could reach no track.
for {set pair 1} {$pair < $column_pairs} {incr pair} {
    set x [expr {$row_x + $pair * $pair_pitch - $pair_gap}]
    create_blockage -region [list $x $core_y0 [expr {$x + $pair_gap}] [expr {$core_y0 + $column_height}]]
}

# The state macro's 500-odd pins lie on one 47 um edge, and cells in front of
# it crowd their access, so a strip there is kept like a channel. The pins take
# every M4 track of the edge, and with a strip of 8 um the wires along it
# turned onto the macro for vertical tracks and overflowed its M6, so the strip
# is 12 um wide.
create_blockage -region $state_box -soft

# Logic in the margin west of the state macro would reach its pins only across
# the macro on M6, as beside the south row, and global routing overflowed over
# the macro's pin edge. The margin is kept free of logic like the core beside
# the row.
create_blockage -region $state_west -soft

set x [expr {$center - $fifo_channel / 2}]
create_blockage -region [list $x [expr {$band_top - $height}] [expr {$x + $fifo_channel}] $band_top] -soft

# Between the south row and the state macro the lane logic is crowded into a
# band about 23 um high, and global routing overflowed there, south-east of the
# macro's pin edge. That part of the band is held to a lower cell density.
set screen_x0 [expr {[lindex $state_box 0] - $state_channel}]
create_blockage -region [list $screen_x0 [expr {$core_y0 + $column_height + $macro_halo_y}] \
    [expr {$screen_x0 + $state_screen_width}] [lindex $state_box 1]] -max_density $state_screen_density
