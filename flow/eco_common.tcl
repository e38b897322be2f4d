# Dickite-BPU helpers of the second post-route repair round (flow/eco2.tcl)

# Masters of every cell
proc snapshot {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Run one repair step and report its time, peak memory and cell changes
# Writing 5 to clear_refs resets the kernel's peak resident size, so each step's peak is its own.
proc run_step {name script} {
    global report
    set clear [open /proc/[pid]/clear_refs w]
    puts $clear 5
    close $clear
    set before [snapshot]
    set start [clock milliseconds]
    if {[catch {uplevel 1 $script} message]} {
        stage_failed "$name step stopped: $message"
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set status [open /proc/[pid]/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
    close $status
    set added 0
    set resized 0
    set new_masters [dict create]
    dict for {inst master} [snapshot] {
        if {![dict exists $before $inst]} {
            incr added
            dict incr new_masters $master
        } elseif {[dict get $before $inst] ne $master} {
            incr resized
        }
    }
    set removed [expr {[dict size $before] + $added - [llength [[ord::get_db_block] getInsts]]}]
    set lines [list [format "eco2_%s_seconds %.0f" $name $seconds] \
        [format "eco2_%s_peak_mb %d" $name [expr {$peak_kb / 1024}]] \
        "eco2_${name}_cells_added $added" "eco2_${name}_cells_resized $resized" "eco2_${name}_cells_removed $removed"]
    dict for {master count} $new_masters {
        lappend lines "eco2_${name}_added_$master $count"
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    flush $report
}

# Count design-rule misses and failing endpoints
# The counts come from the violator lists, since sta::max_fanout_violation_count crashes before a check has run.
proc report_misses {stage} {
    global report report_dir
    set path $report_dir/${stage}_electrical.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
            set check $name
        } elseif {$check ne "" && [string match *(VIOLATED)* $line]} {
            dict incr counts $check
        }
    }
    close $stream
    set lines {}
    dict for {check count} $counts {
        lappend lines "${stage}_${check}_violations $count"
    }
    lappend lines "${stage}_setup_endpoints [sta::endpoint_violation_count max]" \
        "${stage}_hold_endpoints [sta::endpoint_violation_count min]"
    foreach line $lines {
        puts $line
        puts $report $line
    }
    flush $report
}

# Extract, write the SPEF and time every corner from it
proc extract_and_read {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

# Timer pin of a database pin, and database pin of a timer pin
proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc db_iterm {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} {
        return NULL
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# Worst edge over a list of pins at any corner, in ps
proc worst_load_slew {loads} {
    set worst 0.0
    foreach iterm $loads {
        set pin [sta_pin $iterm]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Centre of a pin's cell, and of a list of pins, in database units
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pins_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set n [llength $iterms]
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Boxes of the macros, grown by a margin, in database units
proc macro_boxes {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}
proc in_boxes {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Point at a fraction of the way from a to b
proc along {a b t} {
    return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
}

# First point from the fraction t outwards along a to b that lies outside every macro
# A buffer dropped on a macro would be legalized to the nearest free row, which can be far off its wire.
proc free_point {a b t boxes} {
    foreach step {0 -0.1 0.1 -0.2 0.2 -0.3 0.3 -0.4 0.4 -0.5 0.5} {
        set f [expr {$t + $step}]
        if {$f < 0 || $f > 1} {
            continue
        }
        set point [along $a $b $f]
        if {![in_boxes $point $boxes]} {
            return $point
        }
    }
    return [along $a $b $t]
}

# Split pins into groups whose boxes are at most span wide plus high, halving along the longer side
proc split_by_span {iterms span} {
    if {[llength $iterms] < 2} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [iterm_xy $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_by_span [lrange $sorted $half end] $span]]
}

# Place, orientation, master and nets of a cell
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

# A master's name without its threshold flavour
# The kit's LVT, RVT and SLVT cells share their pins and outline and differ only in the implant layers, so a swap
# between flavours leaves every wire in place.
proc flavourless {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Buffer the long wires of the failing setup paths
# On eco-18, 213 of the 250 failing endpoints at SS had a wire on their worst path that took more than 25 ps from
# its driver's pin to its load's pin, up to 102 ps, on 46 nets; the first round may not buffer them, since the
# resizer's buffering stops on the loaded guides. Each such net gets one buffer for the load group of its critical
# pins: halfway along the wire when the group stands far from the driver, which halves a wire whose delay grows
# with the square of its length, or, when the group stands near the driver, a buffer that takes the other loads
# off the wire, but only those with setup slack to spare. The point steps along the wire until it is clear of the
# macros. A group of more loads than max_loads is left to sizing: on eco-18 one BUFx8 in front of 63 loads broke
# the slew limit on 16 of them and cost up to 45 ps on the address-match registers, and trials on eco-18's routed
# parasitics read, for the failing endpoints at SS, -121.3 ps and -8.20 ns of TNS before, -118.4 ps and -9.59 ns
# with BUFx8 cells and no limit, and -88.1 ps and -7.01 ns with BUFx12f cells, 16 loads at most and 30 ps to spare.
proc buffer_long_wires {wire_ps paths cell max_loads spare_ps} {
    global report boxes
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu 20.0]
    set far [ord::microns_to_dbu 30.0]
    set critical [dict create]
    set delays [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $paths -endpoint_path_count 1] {
        set previous ""
        set previous_arrival 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input"
                    && [get_property $previous direction] eq "output"} {
                set delay [expr {$arrival - $previous_arrival}]
                if {$delay > $wire_ps} {
                    set iterm [db_iterm $pin]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                        dict lappend critical [$net getName] $iterm
                        if {![dict exists $delays [$net getName]] || [dict get $delays [$net getName]] < $delay} {
                            dict set delays [$net getName] $delay
                        }
                    }
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }
    }
    set inserted 0
    set plans {}
    dict for {name pins} $critical {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            puts $report [format "eco2_wire_net %s wire_ps %.1f skipped (port or no cell driver)" $name \
                [dict get $delays $name]]
            continue
        }
        set pins [lsort -unique $pins]
        set centre [pins_centre $pins]
        set group {}
        set others {}
        foreach iterm $loads {
            if {[lsearch -exact $pins $iterm] >= 0 || [distance [iterm_xy $iterm] $centre] <= $span} {
                lappend group $iterm
            } else {
                lappend others $iterm
            }
        }
        set source [iterm_xy $driver]
        set target [pins_centre $group]
        # Only loads with setup slack to spare go behind a buffer for the others
        set spare {}
        foreach iterm $others {
            set slack [get_property [sta_pin $iterm] slack_max]
            if {[string is double -strict $slack] && $slack > $spare_ps} {
                lappend spare $iterm
            }
        }
        if {[distance $source $target] >= $far && [llength $group] <= $max_loads} {
            set part $group
            set location [free_point $source $target 0.5 $boxes]
            set kind halfway
        } elseif {[llength $spare] && [llength $spare] <= $max_loads} {
            set part $spare
            set location [free_point $source [pins_centre $spare] 0.5 $boxes]
            set kind others
        } else {
            puts $report [format "eco2_wire_net %s wire_ps %.1f loads %d skipped (group of %d, %d others to spare)" \
                $name [dict get $delays $name] [llength $loads] [llength $group] [llength $spare]]
            continue
        }
        lappend plans [list $name $part $location $kind [llength $loads]]
    }
    # Insert once every choice is made, since the slack queries above would otherwise time a half-edited design
    foreach plan $plans {
        lassign $plan name part location kind count
        set load_pins {}
        foreach iterm $part {
            lappend load_pins [sta_pin $iterm]
        }
        incr inserted
        insert_buffer -buffer_cell $cell -net [get_nets -quiet $name] -load_pins $load_pins \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name eco2_wirebuf_$inserted -net_name eco2_wirenet_$inserted
        puts $report [format "eco2_wire_net %s wire_ps %.1f loads %d buffered %d %s at %.1f %.1f" $name \
            [dict get $delays $name] $count [llength $part] $kind [ord::dbu_to_microns [lindex $location 0]] \
            [ord::dbu_to_microns [lindex $location 1]]]
    }
    puts $report "eco2_wire_buffers $inserted"
}

# Buffer the routed wires whose loads see edges slower than the limit
# The repair of design rules times each net that it checks from Steiner estimates, which are kinder than the routed
# wires, so on eco2-18 it changed nothing while 17 pins read over 320 ps at SS on their routed wires: five single
# loads 70 to 113 um from a BUFx5 or BUFx6f, and 12 of 13 loads of one net 81 um from its BUFx16f. Each such net
# gets one buffer halfway to the group of its slow loads and the loads within 20 um of them, when the group stands
# 30 um or more from the driver and holds at most max_loads pins; a nearer or larger group is reported and left.
# A trial of this step on eco2-18's state after its design-rule repair (outside the flow, at three threads) left
# no pin over 320 ps on the stage's estimates with six BUFx12f cells, and the worst setup slack unchanged.
proc buffer_slow_wires {limit_ps cell max_loads} {
    global report boxes
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu 20.0]
    set far [ord::microns_to_dbu 30.0]
    set slow [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit_ps} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict lappend slow [[$iterm getNet] getName] [list $iterm $slew]
        }
    }
    set plans {}
    dict for {name entries} $slow {
        set net [$block findNet $name]
        set pins {}
        set worst 0.0
        foreach entry $entries {
            lappend pins [lindex $entry 0]
            set worst [expr {max($worst, [lindex $entry 1])}]
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
            puts $report [format "eco2_slew_net %s slew_ps %.1f skipped (port, clock or no cell driver)" $name $worst]
            continue
        }
        set centre [pins_centre $pins]
        set group {}
        foreach iterm $loads {
            if {[lsearch -exact $pins $iterm] >= 0 || [distance [iterm_xy $iterm] $centre] <= $span} {
                lappend group $iterm
            }
        }
        set source [iterm_xy $driver]
        set target [pins_centre $group]
        if {[distance $source $target] < $far || [llength $group] > $max_loads} {
            puts $report [format "eco2_slew_net %s slew_ps %.1f loads %d skipped (group of %d at %.1f um)" $name \
                $worst [llength $loads] [llength $group] [ord::dbu_to_microns [distance $source $target]]]
            continue
        }
        lappend plans [list $name $group [free_point $source $target 0.5 $boxes] $worst [llength $loads]]
    }
    set inserted 0
    foreach plan $plans {
        lassign $plan name group location worst count
        set load_pins {}
        foreach iterm $group {
            lappend load_pins [sta_pin $iterm]
        }
        incr inserted
        insert_buffer -buffer_cell $cell -net [get_nets -quiet $name] -load_pins $load_pins \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name eco2_slewbuf_$inserted -net_name eco2_slewnet_$inserted
        puts $report [format "eco2_slew_net %s slew_ps %.1f loads %d buffered %d at %.1f %.1f" $name $worst $count \
            [llength $group] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    }
    puts $report "eco2_slew_buffers $inserted"
}

# Give the clock pins of every slow clock net their own buffers, one for each group of pins within a span
# The first round gave each slow net one buffer at its pins' centre, or two: on eco-18 those new nets spread over up
# to 87 um across the SRAM columns and gave 167 to 218 ps edges at SS. Here the pins split into groups whose box is at
# most the span wide plus high, and each group away from the driver gets a buffer at its centre, so that no clock pin
# hangs on a long wire. As in the first round only register, clock-gate and macro clock pins count, and the tree's
# own buffers stay on their nets.
proc split_slow_clock_nets {limit_ps span_um rounds} {
    global report boxes
    set block [ord::get_db_block]
    set buffer_cell BUFx12_ASAP7_75t_L
    set span [ord::microns_to_dbu $span_um]
    set near [ord::microns_to_dbu 5.0]
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    set driver $iterm
                } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || ![llength $loads]} {
                continue
            }
            set slew [worst_load_slew $loads]
            if {$slew > $limit_ps} {
                lappend slow [list $net $driver $loads $slew]
            }
        }
        puts $report "eco2_clock_round_${round}_slow_nets [llength $slow]"
        if {![llength $slow]} {
            break
        }
        foreach entry $slow {
            lassign $entry net driver loads slew
            set source [iterm_xy $driver]
            set buffers 0
            foreach group [split_by_span $loads $span] {
                set centre [pins_centre $group]
                if {[distance $source $centre] <= $near} {
                    continue
                }
                set location [free_point $source $centre 1.0 $boxes]
                set pins {}
                foreach iterm $group {
                    lappend pins [sta_pin $iterm]
                }
                incr inserted
                incr buffers
                insert_buffer -buffer_cell $buffer_cell -net [get_nets -quiet [$net getName]] -load_pins $pins \
                    -location [list [ord::dbu_to_microns [lindex $location 0]] \
                    [ord::dbu_to_microns [lindex $location 1]]] \
                    -buffer_name eco2_clkbuf_$inserted -net_name eco2_clknet_$inserted
            }
            puts $report [format "eco2_clock_net %s loads %d slew_ps %.1f buffers %d" [$net getName] [llength $loads] \
                $slew $buffers]
        }
        repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
    }
    puts $report "eco2_clock_buffers $inserted"
}
