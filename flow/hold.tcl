# Hold buffers on branches with setup slack

# The router's hold repair buffers the net that drives an end that misses hold.
# Where that net also feeds late paths, the buffer delays them too: a scan link
# then takes its hold buffers from the stem of a register output that starts a
# MAC row, and an adder row's short carry path takes them after the last full
# adder, on the row's slowest path. Each end that misses hold at the fast corner
# therefore first gets one buffer before the load pin nearest to it on its path
# whose setup slack at the slow corner can pay for the hold that is missing.
# The buffers drive that pin alone, and the repair that follows finds the end
# met or adds the rest on the same private net.
proc buffer_hold_branches {margin buffer fast_delay slow_delay reserve most} {
    set buffered [dict create]
    set ends 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin + $fast_delay}] -sort_by_slack] {
        set missing [expr {$margin - [get_property $path slack]}]
        set end [get_property $path endpoint]
        if {![get_property $end is_port] && [is_block [get_property $end instance]]} {
            set missing [expr {$missing + $fast_delay}]
        }
        if {$missing <= 0} {
            continue
        }
        incr ends
        set count [expr {min(int(ceil($missing / $fast_delay)), $most)}]
        set cost [expr {$reserve + $slow_delay * $count}]

        # load pins from the end back to the start, one branch a path
        foreach point [lreverse [lrange [get_property $path points] 1 end]] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $buffered $name]} {
                break
            }
            if {[get_property $pin slack_max] < $cost} {
                continue
            }
            set places [branch_places $pin $count]
            for {set step 0} {$step < $count} {incr step} {
                insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_branch -net_name hold_branch_net \
                    {*}[lindex $places $step]
            }
            dict set buffered $name $count
            break
        }
    }
    puts "hold.tcl: $ends ends under $margin ps of hold, [dict size $buffered] branches buffered"
}

# A macro input needs up to four buffers of hold. Left to the tool they stand
# at the pin, and the chains of a whole pin field crowd the macro's edge, where
# global routing overflowed. The buffers of a macro pin therefore stand at its
# driver, and one wire a pin runs to the macro. Each macro pin gets one buffer
# more than it needs, so that the repair after them has none to add at the pin.
proc branch_places {pin count} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![is_block [get_property $pin instance]] || [llength $driver] != 1} {
        return [lrepeat $count {}]
    }
    return [lrepeat $count [list -location [pin_location $driver]]]
}

proc is_block {cell} {
    return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc pin_location {pin} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# An earlier repair, the one inside setup repair among them, may have left hold
# buffers on stems that now carry late paths. Those with less setup slack than
# the limit are taken out before the ends are repaired again on branches. A
# buffer whose chain drives one register or macro pin alone is kept, because
# no branch lies nearer to that end.
proc take_back_late_hold_buffers {limit} {
    set late {}
    foreach inst [get_cells -quiet hold*] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $output slack_max] >= $limit || [drives_one_end $output]} {
            continue
        }
        lappend late [get_full_name $inst]
    }

    # remove_buffers without instances would take out every buffer, the clock tree's too.
    if {[llength $late]} {
        remove_buffers {*}$late
    }
    puts "hold.tcl: [llength $late] hold buffers on late stems taken out"
}

proc drives_one_end {output} {
    while 1 {
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1} {
            return 0
        }
        set cell [get_property $loads instance]
        if {![get_property [get_property $cell liberty_cell] is_buffer]} {
            return [expr {[get_property $cell is_sequential] || [is_block $cell]}]
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
    }
}
