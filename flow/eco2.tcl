# Dickite-BPU second repair round on the routed block
# The first round (flow/eco.tcl) repairs from the routed parasitics of the detailed route and times every net that
# it changes from estimates, which left eco-18 60 to 90 ps worse at sign-off than its own figures. This round starts
# from the first round's routed and extracted block, so every net that it does not change is timed from its real
# wires, and it mends what those wires show: long wires on failing setup paths, clock nets whose pins see slow edges,
# design rules, routed wires whose loads see slow edges, setup by sizing, and hold.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set in_db $::env(ECO_DB)
set in_spef [file rootname $in_db].spef
set out_db $::env(ECO2_DB)
set report_dir $::env(REPORT_DIR)

# Pass the first round's block through when the repairs after routing are off
if {!$::env(ECO2)} {
    read_db $in_db
    save_checkpoint $out_db
    file copy -force $in_spef [file rootname $out_db].spef
    set report [open $report_dir/eco2.txt w]
    puts $report "# Written by flow/eco2.tcl\neco2_enabled 0"
    close $report
    exit 0
}

load_corners $in_db
set block [ord::get_db_block]
set report [open $report_dir/eco2.txt w]
puts $report "# Written by flow/eco2.tcl"
if {![file exists $in_spef]} {
    stage_failed "no parasitics of the first round at $in_spef"
}

set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the parasitics before the constraints
# The port budgets take as reference the register whose clock arrival is nearest the mean when the SDC is read.
# Read before the parasitics, it picked on eco-18 a register whose routed arrival lies 27.6 ps below the mean that
# sign-off finds, so every input path read 27.6 ps kinder and every output path harder than at sign-off.
run_step read_parasitics {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $in_spef
    }
}
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
report_corner_slack eco2_before $report
report_misses eco2_before

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_state $inst]
}
set boxes [macro_boxes [ord::microns_to_dbu 1.0]]

# Collect the changed nets for one incremental global route after legalization
# New and changed nets are timed from Steiner estimates, as in the first round (flow/eco.tcl gives the reasons).
set_global_route_rc
global_route -start_incremental
est::set_parasitics_src placement

run_step clock {
    split_slow_clock_nets $::env(ECO_CLOCK_SLEW_PS) $::env(ECO2_CLOCK_SPAN_UM) $::env(ECO2_CLOCK_ROUNDS)
}
report_corner_slack eco2_clock $report
report_misses eco2_clock

run_step wires {
    buffer_long_wires $::env(ECO2_WIRE_PS) $::env(ECO2_WIRE_PATHS) $::env(ECO2_WIRE_CELL) $::env(ECO2_WIRE_MAX_LOADS) \
        $::env(ECO2_WIRE_SPARE_PS)
}
report_corner_slack eco2_wires $report

run_step design {
    repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
}
report_corner_slack eco2_design $report
report_misses eco2_design

run_step slew {
    buffer_slow_wires $::env(ECO_MAX_SLEW_PS) $::env(ECO2_WIRE_CELL) $::env(ECO2_WIRE_MAX_LOADS)
}
report_corner_slack eco2_slew $report
report_misses eco2_slew

# Repair setup by sizing, threshold swaps and pin swaps only, as in the first round
if {[design_is_routed]} {
    grt::have_routes
}
run_step setup {
    repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -repair_tns $::env(ROUTE_REPAIR_TNS_PERCENT) -max_utilization $::env(PLACE_MAX_UTILIZATION)
}
report_corner_slack eco2_setup $report

run_step hold {
    repair_hold $::env(HOLD_MARGIN_PS) $::env(PLACE_MAX_UTILIZATION)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION)
}
report_corner_slack eco2_hold $report
report_misses eco2_hold

# Legalize the new and resized cells only, padded as in routing
# A cell swapped to another threshold flavour keeps its outline and pins, so it stays where it is.
set locked {}
set flavour_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $places $name] && [flavourless [lindex [dict get $places $name] 2]] eq [flavourless $master]} {
        if {[lindex [dict get $places $name] 2] ne $master} {
            incr flavour_swaps
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dpl::set_padding_inst $inst $cell_padding $cell_padding
    }
}
puts $report "eco2_flavour_swaps $flavour_swaps"
run_step place {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    stage_failed "illegal placement after the repair: $message"
}

# Strip the wires of every net on a new, moved, resized or reconnected cell; a flavour swap keeps its wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
        lassign [dict get $places $name] location orient master nets
        lassign [cell_state $inst] new_location new_orient new_master new_nets
        if {$location eq $new_location && $orient eq $new_orient && $nets eq $new_nets
                && [flavourless $master] eq [flavourless $new_master]} {
            continue
        }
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
puts $report "eco2_rerouted_nets [dict size $touched]"
flush $report

set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)
if {[dict size $touched]} {
    set incremental_options [list -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt]
    if {$allow_violations} {
        lappend incremental_options -allow_congestion
    }
    run_step global_route {
        global_route {*}$incremental_options
    }

    # Route in detail, and again if a pin lost its access (DRT-1231), as in the first round
    set drc_report $report_dir/eco2_drc.rpt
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
        puts $report "eco2_detailed_route_${attempt}_access_nets $stripped"
    }

    set markers [drt::detailed_route_num_drvs]
    puts "eco2_router_violations $markers"
    puts $report "eco2_router_violations $markers"
    if {$markers && !$allow_violations} {
        close $report
        save_checkpoint [file rootname $out_db]_violations.odb
        stage_failed "detailed routing after the repair left $markers violations, see $drc_report"
    }
}

# Write the database before extraction, which drops the router's patches
save_checkpoint $out_db

# Extract and time again
run_step extract {
    extract_and_read [file rootname $out_db].spef
}
report_corner_slack eco2_after $report
report_misses eco2_after
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco2_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco2_hold.txt
close $report
