# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {master} {
    regexp {^(BUF|HB|INV|CKINV|CLKBUF)} [$master getName]
}

# The port that a clock pin traces back to, through repeaters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]}
}

# Ports and flops in the fan-in of a data pin, up to a few gates deep. A
# synchronizer's first stage sees the foreign signal there, behind at most its
# reset gating. Buffers and inverters that placement adds count no depth.
proc fanin_sources {iterm depth} {
    set sources {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $sources
    }
    foreach bterm [$net getBTerms] {
        lappend sources [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return $sources
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
        lappend sources [list flop $inst]
    } elseif {[is_repeater [$inst getMaster]]} {
        lappend sources {*}[fanin_sources [$inst findITerm A] $depth]
    } elseif {$depth > 0 && [is_logic $inst]} {
        foreach input [$inst getITerms] {
            if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                lappend sources {*}[fanin_sources $input [expr {$depth - 1}]]
            }
        }
    }
    return $sources
}

# Flops whose data pins a flop's output reaches through logic, and whether it
# reaches anything else (a port, a macro, a clock gate or a clock pin).
proc fanout_flops {inst} {
    set flops {}
    set other 0
    set visited 0
    set nets [list [[output_iterm $inst] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set other 1
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $load
            } elseif {[is_logic $load] && [incr visited] <= 32} {
                lappend nets [[output_iterm $load] getNet]
            } else {
                set other 1
            }
        }
    }
    return [list [lsort -unique $flops] $other]
}

# scan flops by clock
set domain [dict create clk {} pclk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain $source]} {
        error "scan_stitch: [$inst getName] is clocked from '$source', not from clk or pclk"
    }
    dict lappend domain $source $inst
    dict set flop_clock [$inst getName] $source
}

# synchronizer groups
# The stages of a synchronizer stay together and in order on a chain, so that no
# stage but the last feeds anything but the next stage and no chain ends on a
# first stage. A first stage samples a port reset or a flop of the other clock,
# and each stage that feeds nothing but one flop of its own clock takes that flop
# along as its next stage.
set grouped [dict create]
set units [dict create clk {} pclk {}]
foreach clock {clk pclk} {
    # Flops that sample the other clock come first, because a port reset also
    # reaches ordinary flops through the test-mode reset bypass.
    set foreign {}
    set reset_port {}
    foreach inst [dict get $domain $clock] {
        set first 0
        foreach source [fanin_sources [$inst findITerm D] 3] {
            lassign $source kind object
            if {$kind eq "flop" && [dict get $flop_clock [$object getName]] ne $clock} {
                set first 2
            } elseif {$kind eq "port" && $object in {rst_n presetn} && $first == 0} {
                set first 1
            }
        }
        if {$first == 2} {
            lappend foreign $inst
        } elseif {$first == 1} {
            lappend reset_port $inst
        }
    }
    foreach inst [concat $foreign $reset_port] {
        if {[dict exists $grouped [$inst getName]]} {
            continue
        }
        set group [list $inst]
        dict set grouped [$inst getName] 1
        set stage $inst
        while {1} {
            lassign [fanout_flops $stage] next other
            if {$other || [llength $next] != 1} {
                break
            }
            set next [lindex $next 0]
            if {[dict exists $grouped [$next getName]] || [dict get $flop_clock [$next getName]] ne $clock} {
                break
            }
            lappend group $next
            dict set grouped [$next getName] 1
            set stage $next
        }
        dict lappend units $clock $group
    }
    foreach inst [dict get $domain $clock] {
        if {![dict exists $grouped [$inst getName]]} {
            dict lappend units $clock [list $inst]
        }
    }
}

set synchronizers [llength [lsearch -all -inline -not [lmap unit [concat [dict get $units clk] [dict get $units pclk]] {llength $unit}] 1]]
puts "scan_stitch: $synchronizers synchronizer chains kept together"

proc unit_location {unit} {
    set box [[lindex $unit 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength $unit]
    }
    return $size
}

# Order units in vertical strips of equal flop count, each strip a serpentine
# from south to north in bands one strip wide.
proc order_chains {units count band} {
    set located [lmap unit $units {list {*}[unit_location $unit] $unit}]
    set located [lsort -integer -index 0 $located]
    set total [unit_size $units]
    set chains {}
    set chain {}
    set filled 0
    set strip 0
    foreach item $located {
        lappend chain $item
        incr filled [llength [lindex $item 2]]
        if {$strip < $count - 1 && $filled >= ($strip + 1) * $total / double($count)} {
            lappend chains $chain
            set chain {}
            incr strip
        }
    }
    lappend chains $chain
    set ordered {}
    foreach chain $chains {
        set keyed {}
        foreach item $chain {
            lassign $item x y unit
            set row [expr {$y / $band}]
            set key [expr {$row % 2 == 0 ? $x : -$x}]
            lappend keyed [list $row $key $unit]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set flops {}
        foreach item $keyed {
            lappend flops {*}[lindex $item 2]
        }
        lappend ordered $flops
    }
    return $ordered
}

set core [$block getCoreArea]
set band [expr {([$core xMax] - [$core xMin]) / $scan_chains_clk}]
set clk_chains [order_chains [dict get $units clk] $scan_chains_clk $band]
set pclk_chains [order_chains [dict get $units pclk] $scan_chains_pclk $band]
set chains [concat $clk_chains $pclk_chains]
if {[llength $chains] != $scan_chains} {
    error "scan_stitch: [llength $chains] chains made, $scan_chains planned"
}

proc net_of_output {inst} {
    set iterm [output_iterm $inst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# stitching: chains 0 to 13 on clk, 14 and 15 on pclk
# SDFH has only QN, so every chain inverts.
set report [open $out/scan_chains.txt w]
set index 0
foreach flops $chains {
    set clock [dict get $flop_clock [[lindex $flops 0] getName]]
    if {[llength $flops] == 0} {
        error "scan_stitch: chain $index is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        if {[dict get $flop_clock [$inst getName]] ne $clock} {
            error "scan_stitch: chain $index would mix clocks at [$inst getName]"
        }
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $previous
        set previous [net_of_output $inst]
    }

    # The scan output was tied low in the RTL: free it, and drop the tie logic that
    # then drives nothing.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    $scan_out connect $previous

    puts $report "chain $index clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    incr index
}
close $report
puts "scan_stitch: [llength $chains] chains, lengths [lmap flops $chains {llength $flops}]"
