# Dickite-BPU repair after routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/eco.txt w]
puts $report "# Written by flow/eco.tcl"

# Time, peak memory and cell changes of each step
# Writing 5 to clear_refs resets the kernel's peak resident size, so each step's peak is its own.
proc snapshot {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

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
    set lines [list [format "eco_%s_seconds %.0f" $name $seconds] \
        [format "eco_%s_peak_mb %d" $name [expr {$peak_kb / 1024}]] \
        "eco_${name}_cells_added $added" "eco_${name}_cells_resized $resized" "eco_${name}_cells_removed $removed"]
    dict for {master count} $new_masters {
        lappend lines "eco_${name}_added_$master $count"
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
}

proc extract_and_read {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time from the routed parasitics
set route_spef [file rootname $::env(ROUTE_DB)].spef
run_step read_parasitics {
    if {[file exists $route_spef]} {
        foreach corner [sta::scenes] {
            read_spef -corner $corner $route_spef
        }
    } else {
        extract_and_read [file rootname $::env(ECO_DB)]_route.spef
    }
}

# Read the constraints after the parasitics, with scan_en free
# The port budgets take as reference the register whose clock arrival is nearest the mean when the SDC is read.
# Read before the routed parasitics, as up to eco-18, it picked a register whose routed arrival lies 27.6 ps below
# the one that sign-off takes, so this round read every input path 27.6 ps kinder than sign-off.
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)

# Hold every pin to the sign-off slew limit
# The SDC sets none. The cells' own limit is the same 320 ps at both corners, and the SRAMs keep their 227 ps.
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
report_corner_slack eco_before $report
report_misses eco_before

# Pin of the timer for a database pin
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins -quiet $name]
}

# Worst edge over the loads of a net at any corner, in ps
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

# Centre of a cell's box, in database units
proc box_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc box_y {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a list of pins, in database units
proc pins_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [box_x $box]}]
        set y [expr {$y + [box_y $box]}]
    }
    set n [llength $iterms]
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

# Put a clock buffer in front of the clock pins of every clock net whose worst clock-pin edge is slower than the limit
# Only register, clock-gate and macro clock pins count, since the sign-off limit applies to them; the tree's own
# buffers stay on their nets, so that the arrivals of the branches below them keep their balance (buffering those
# in a trial sped the SRAM branches up and cost 55 ps of setup into the SRAM address pins). A net with one such pin
# gets its buffer halfway along; a net whose driver stands within 10 um of its pins' centre gets two, one for each
# half of its pins along the longer side of their box. The resizer's estimates time the new nets, and each round
# measures again.
proc split_slow_clock_nets {limit_ps rounds} {
    global report
    set block [ord::get_db_block]
    set buffer_cell BUFx12_ASAP7_75t_L
    set near [ord::microns_to_dbu 10.0]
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
        puts $report "eco_clock_round_${round}_slow_nets [llength $slow]"
        if {![llength $slow]} {
            break
        }
        foreach entry $slow {
            lassign $entry net driver loads slew
            set driver_box [[$driver getInst] getBBox]
            set groups {}
            if {[llength $loads] == 1} {
                set load_box [[[lindex $loads 0] getInst] getBBox]
                lappend groups [list $loads [list [expr {([box_x $driver_box] + [box_x $load_box]) / 2}] \
                    [expr {([box_y $driver_box] + [box_y $load_box]) / 2}]]]
            } else {
                lassign [pins_centre $loads] cx cy
                if {abs($cx - [box_x $driver_box]) + abs($cy - [box_y $driver_box]) > $near} {
                    lappend groups [list $loads [list $cx $cy]]
                } else {
                    set xs {}
                    set ys {}
                    foreach iterm $loads {
                        set box [[$iterm getInst] getBBox]
                        lappend xs [box_x $box]
                        lappend ys [box_y $box]
                    }
                    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
                    set keyed {}
                    foreach iterm $loads {
                        set box [[$iterm getInst] getBBox]
                        lappend keyed [list [expr {$axis ? [box_y $box] : [box_x $box]}] $iterm]
                    }
                    set sorted {}
                    foreach pair [lsort -integer -index 0 $keyed] {
                        lappend sorted [lindex $pair 1]
                    }
                    set half [expr {[llength $sorted] / 2}]
                    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                        lappend groups [list $part [pins_centre $part]]
                    }
                }
            }
            foreach group $groups {
                lassign $group part location
                set pins {}
                foreach iterm $part {
                    lappend pins [sta_pin $iterm]
                }
                incr inserted
                insert_buffer -buffer_cell $buffer_cell -net [get_nets -quiet [$net getName]] \
                    -load_pins $pins -location [list [ord::dbu_to_microns [lindex $location 0]] \
                    [ord::dbu_to_microns [lindex $location 1]]] \
                    -buffer_name eco_clkbuf_$inserted -net_name eco_clknet_$inserted
            }
            puts $report [format "eco_clock_net %s loads %d slew_ps %.1f buffers %d" [$net getName] [llength $loads] \
                $slew [llength $groups]]
        }
        # Let the resizer estimate the changed nets before the next measurement
        repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
    }
    puts $report "eco_clock_buffers $inserted"
}

# Note each cell's place, master and nets
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_state $inst]
}

if {$::env(ROUTE_REPAIR_ROUTED)} {
    # Collect the changed nets for one incremental global route after legalization
    set_global_route_rc
    global_route -start_incremental

    # Time the nets that repair changes from Steiner estimates, and the rest from the routed parasitics
    # Estimates from the incremental global router stopped repair on this block, first with RSZ-0074 (a buffer
    # tree built from incomplete routes) and, once the guides were loaded, with GRT-0229 (an edge usage of 65535)
    # after a resized driver's pin left its guides (GRT-0304). The wire figures in corners.tcl come from this
    # block's extraction.
    est::set_parasitics_src placement

    # Buffer the clock nets whose loads see slow edges on their routed wires
    # On route-18 the tree builder had left some branch buffers in the channels beside the SRAM columns, tens of
    # microns from their loads: one leaf net took 455 ps edges at SS, and 136 clock pins missed the 60 ps slew
    # limit at TT. Each such net gets a clock buffer where its loads are (one net's loads split in two where the
    # driver already stands among them), so the slow wire drives one pin. New nets are timed from estimates.
    run_step clock {
        split_slow_clock_nets $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_ROUNDS)
    }
    report_corner_slack eco_clock $report
    report_misses eco_clock

    run_step design {
        repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
    }
    report_corner_slack eco_design $report
    report_misses eco_design

    # Repair setup by sizing, threshold swaps and pin swaps only
    # repair_timing takes the global router's estimates while every net still has its wires, which it reads from
    # the loaded guides. Its buffer removal then stopped on route-18 when merging two nets' routes (GRT-0703, no
    # segment at a pin) and its buffering when building a tree from a route that reached one of two pins (RSZ-0074),
    # so those moves, and gate cloning with them, are left out here.
    if {[design_is_routed]} {
        grt::have_routes
    }
    run_step setup {
        repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
            -repair_tns $::env(ROUTE_REPAIR_TNS_PERCENT) -max_utilization $::env(PLACE_MAX_UTILIZATION)
    }
    report_corner_slack eco_setup $report

    # Repair hold, with the delay cells first
    # HB4xp67 wins on delay per area and gives about two and a half BUFx2 delays in one cell. A second pass with
    # the plain buffers takes the endpoints where a delay cell would break setup.
    run_step hold {
        repair_hold $::env(HOLD_MARGIN_PS) $::env(PLACE_MAX_UTILIZATION)
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION)
    }
    report_corner_slack eco_hold $report

    # Mend the hold endpoints left with one delay cell each, where setup has room for it
    set mend_cell HB1xp67_ASAP7_75t_L
    set mended 0
    set left 0
    run_step mend {
        foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            if {[catch {get_property $pin slack_max} setup_slack] || ![string is double -strict $setup_slack]
                    || $setup_slack < $::env(ECO_MEND_SETUP_PS)} {
                incr left
                continue
            }
            if {[catch {insert_buffer -buffer_cell $mend_cell -load_pins $pin \
                    -buffer_name eco_hold_[expr {$mended + 1}] -net_name eco_hold_net_[expr {$mended + 1}]}]} {
                incr left
                continue
            }
            incr mended
        }
    }
    puts $report "eco_hold_mended $mended"
    puts $report "eco_hold_unmended $left"
    report_corner_slack eco_mend $report

    # Legalize the new and resized cells only, padded as in routing
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $places $name] && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dpl::set_padding_inst $inst $cell_padding $cell_padding
        }
    }
    run_step place {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[catch {check_placement -verbose} message]} {
        stage_failed "illegal placement after the repair: $message"
    }
}

# Strip the wires of every net on a new, moved, resized or reconnected cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Rerouting [dict size $touched] nets"
puts $report "eco_rerouted_nets [dict size $touched]"

# Route the stripped nets again
set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)
if {[dict size $touched]} {
    set congestion_report $report_dir/eco_congestion.rpt
    set incremental_options [list -end_incremental -congestion_report_file $congestion_report]
    if {$allow_violations} {
        lappend incremental_options -allow_congestion
    }
    run_step global_route {
        global_route {*}$incremental_options
    }

    # Route in detail, and again if a pin lost its access
    # Cells moved in beside an untouched net's pin can leave that pin without an access point (DRT-1231), which
    # stops the router. Stripping the wires of the nets on the pins it names and routing again clears it.
    set drc_report $report_dir/eco_drc.rpt
    set route_command [list detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1]
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_report
        set failed 0
        run_step detailed_route_$attempt {
            set failed [catch {tee -variable route_output $route_command} message]
        }
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_output]
        if {$attempt > 2 || ![llength $pins]} {
            stage_failed "detailed routing after the repair stopped: $message"
        }
        set stripped 0
        foreach {match inst_name term_name} $pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr stripped
            }
        }
        puts "Pins without access (DRT-1231): stripped $stripped more nets and routing again"
        puts $report "eco_detailed_route_${attempt}_access_nets $stripped"
    }

    # Count the router's markers
    set markers [drt::detailed_route_num_drvs]
    puts "eco_router_violations $markers"
    puts $report "eco_router_violations $markers"
    if {$markers && !$allow_violations} {
        close $report
        save_checkpoint [file rootname $::env(ECO_DB)]_violations.odb
        stage_failed "detailed routing after the repair left $markers violations, see $drc_report"
    }
}

# Write the database before extraction, which drops the router's patches
save_checkpoint $::env(ECO_DB)

# Extract and time again
# With no net changed, the routed block's parasitics are the round's: copy them, so that the second round and
# its stamp never read a missing SPEF or one left over from an earlier round.
set eco_spef [file rootname $::env(ECO_DB)].spef
if {[dict size $touched]} {
    run_step extract {
        extract_and_read $eco_spef
    }
} else {
    set source_spef [expr {[file exists $route_spef] ? $route_spef : "[file rootname $::env(ECO_DB)]_route.spef"}]
    file copy -force $source_spef $eco_spef
}
report_corner_slack eco_after $report
report_misses eco_after
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.txt
close $report
