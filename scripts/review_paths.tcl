# Resteer loop, F1 read and ic_* paths

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]
source [file join $repository flow corners.tcl]
set_thread_count [expr {[info exists ::env(REVIEW_THREADS)] ? $::env(REVIEW_THREADS) : 2}]

proc cannot_run {message} {
    puts "review_paths: FAIL, cannot run: $message"
    exit 2
}

proc environment {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        cannot_run "$name is not given"
    }
    return $default
}

# Check the inputs before reading anything
set database [environment REVIEW_DB]
set spef_slow [environment REVIEW_SPEF_SS]
set spef_fast [environment REVIEW_SPEF_FF]
set sdc [environment FUNC_SDC [file join $repository constraints bpu_func.sdc]]
set summary_file [environment REVIEW_SUMMARY]
set paths_file [environment REVIEW_PATHS [file rootname $summary_file]_paths.txt]
foreach file [list $database $spef_slow $spef_fast $sdc] {
    if {![file exists $file]} {
        cannot_run "$file is missing"
    }
}
file mkdir [file dirname $summary_file] [file dirname $paths_file]

# Read the block, its parasitics and the functional constraints
puts "review_paths: reading $database"
load_corners $database {slow fast}
if {[ord::get_db_block] eq "NULL"} {
    cannot_run "$database holds no block"
}
puts "review_paths: reading [file tail $spef_slow] and [file tail $spef_fast]"
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
set ::clock_tree_built 1
read_sdc $sdc
set period [get_property [get_clocks clk] period]
set loop_limit [expr {-0.05 * $period}]
puts [format "review_paths: clk period %.1f ps, loop and F1 limit %.1f ps" $period $loop_limit]

# Add setup and hold margin on request, to show that every group can miss
# A margin of 40% of the period is far beyond any slack the block can have, so every group must fail with it.
if {[info exists ::env(REVIEW_FAULT)] && $::env(REVIEW_FAULT) ne ""} {
    set extra [expr {0.4 * $period}]
    set_clock_uncertainty -setup [expr {35 + $extra}] [get_clocks clk]
    set_clock_uncertainty -hold [expr {10 + $extra}] [get_clocks clk]
    puts [format "Fault: %.0f ps more setup and hold uncertainty on clk" $extra]
}

proc cells_named {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        cannot_run "no cell matches $pattern"
    }
    return $cells
}

proc pins_named {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        cannot_run "no pin matches $pattern"
    }
    return $pins
}

# Macro pins by their Liberty name, since the instance names hold brackets
proc macro_pins {macros pattern} {
    set pins {}
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        cannot_run "no macro pin matches $pattern"
    }
    return $pins
}

# Name the first register behind a clock gate, through the buffers of its branch
proc gated_register {clock_pin} {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
            set name [gated_register [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            set name [get_full_name $cell]
        }
        if {$name ne ""} {
            return $name
        }
    }
    return ""
}

# Find one path to every endpoint of a group
proc endpoint_paths {name arguments} {
    set ends [find_timing_paths {*}$arguments -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        cannot_run "group $name has no timed path"
    }
    return $ends
}

# Write the group's summary line and its worst path, and return the endpoint names
# The path ends of one search are freed by the next, so only names leave the procedure.
proc report_group {name arguments limit} {
    global summary paths_file
    set ends [endpoint_paths $name $arguments]
    set worst ""
    set failing 0
    set endpoints {}
    set slacks {}
    foreach path_end $ends {
        lappend endpoints [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        lappend slacks [list [lindex $endpoints end] $slack]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [lindex $endpoints end]
        }
    }
    set verdict [expr {$worst >= $limit ? "pass" : "miss"}]
    set line [format "%-26s %8.1f %5d/%-5d %-58s %6.1f %s" $name $worst $failing [llength $ends] $endpoint $limit $verdict]
    lappend summary $line
    puts "review_paths: $line"
    set report [open $paths_file a]
    puts $report "\n=== $name: worst [format %.1f $worst] ps, $failing of [llength $ends] endpoints failing\n"
    foreach pair [lsort -real -index 1 $slacks] {
        puts $report [format "%8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
    }
    puts $report ""
    close $report
    report_checks {*}$arguments -format full -fields {slew cap fanout} -digits 1 >> $paths_file
    return $endpoints
}

set summary {}
set report [open $paths_file w]
puts $report "Paths of [file normalize $database], SPEF [file tail $spef_slow] and [file tail $spef_fast]"
close $report

# Prediction macros, which exclude the in-flight queue's register file
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 14} {
    cannot_run "[llength $macros] prediction macros, 14 expected"
}
set read_data [macro_pins $macros rd_out*]
set macro_address [macro_pins $macros addr_in*]
puts "review_paths: [llength $macros] prediction macros, [llength $read_data] read data and\
    [llength $macro_address] address pins"

# Resteer loop
# The compare reads match_address, the copy of FA that loads the same next address every cycle, so the loop starts
# there and returns to FA, to the copy and to the global index beside FA, and to the macro addresses.
set loop_start [cells_named match_address*_reg]
set loop_registers [concat [pins_named fetch_address*_reg/D] [pins_named match_address*_reg/D] \
    [pins_named fetch_global_index*_reg/D]]
puts "review_paths: resteer loop from [llength $loop_start] registers to [llength $loop_registers] register\
    and [llength $macro_address] macro pins"
report_group resteer_loop [list -from $loop_start -to [concat $loop_registers $macro_address] \
    -scenes slow -path_delay max] $loop_limit
report_group resteer_loop_registers [list -from $loop_start -to $loop_registers -scenes slow -path_delay max] \
    $loop_limit
report_group resteer_loop_macros [list -from $loop_start -to $macro_address -scenes slow -path_delay max] \
    $loop_limit

# Sort the endpoints of the read data into F1 registers and others
# The copy registers take the raw read data for a held block, and the update path reads rows in its own cycles,
# so neither belongs to the F1 read path. Any other endpoint stops the script until it is sorted here.
set f1_patterns {f2_* u_next_address.f2_* ic_req_* u_fetch_request.tail_data* history* u_return_stack.staged_*
    u_inflight_queue.checkpoint_* load_target* tries_active* u_indirect.* u_next_address.fetch_valid*}
set other_patterns {u_target_buffer.copy_* u_direction.copy_* u_update.*}
foreach pattern [concat $f1_patterns $other_patterns] {
    cells_named $pattern
}
set f1_ends {}
set sorted [dict create]
foreach path_end [endpoint_paths f1_read [list -through $read_data -scenes slow -path_delay max]] {
    set pin [$path_end pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set family ""
    if {[string match ICG* [get_property $cell ref_name]]} {
        set name [gated_register [get_pins -of_objects $cell -filter "direction == output"]]
        set family "clock gate of "
    }
    foreach pattern $f1_patterns {
        if {$family in {"" "clock gate of "} && [string match $pattern $name]} {
            append family $pattern
            lappend f1_ends $pin
        }
    }
    foreach pattern $other_patterns {
        if {$family in {"" "clock gate of "} && [string match $pattern $name]} {
            set family "left out: $family$pattern"
        }
    }
    if {$family in {"" "clock gate of "}} {
        cannot_run "read data reach [get_full_name $pin], which is neither an F1 register nor left out"
    }
    dict incr sorted $family
}
dict for {family count} $sorted {
    puts "review_paths: read data endpoints $count in $family"
}
report_group f1_read [list -through $read_data -to $f1_ends -scenes slow -path_delay max] $loop_limit

# Request-buffer pop from ic_req_ready
set ready [get_ports -quiet ic_req_ready]
if {[llength $ready] != 1} {
    cannot_run "no input port ic_req_ready"
}
set ready_ends [report_group ic_req_ready_setup [list -from $ready -scenes slow -path_delay max] 0.0]
report_group ic_req_ready_hold [list -from $ready -scenes fast -path_delay min] 0.0
foreach name $ready_ends {
    if {[string match u_clock_control.* $name]} {
        lappend summary [format "%-26s %s" ic_req_ready_root_gate "$name miss"]
        puts "review_paths: ic_req_ready reaches the root gate pin $name"
    }
}

# Output ports against their budget
# A port driven from a tie cell has no path, and any other port without one stops the script.
set outputs [get_ports -quiet -filter "direction == output" ic_*]
if {[llength $outputs] == 0} {
    cannot_run "no ic_* output port"
}
set timed [report_group ic_outputs [list -to $outputs -scenes slow -path_delay max] 0.0]
set block [ord::get_db_block]
foreach port $outputs {
    set name [get_full_name $port]
    if {$name in $timed} {
        continue
    }
    set net [[$block findBTerm $name] getNet]
    set master ""
    for {set depth 0} {$depth < 4 && $master eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set instance [$iterm getInst]
            }
        }
        set cell_name [[$instance getMaster] getName]
        if {[string match TIE* $cell_name]} {
            set master $cell_name
        } elseif {[string match BUF* $cell_name]} {
            foreach iterm [$instance getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    if {$master eq ""} {
        cannot_run "output $name has no timed path and no tie cell behind it"
    }
    puts "review_paths: output $name is tied ($master), no path"
}
puts "review_paths: [llength $timed] of [llength $outputs] ic_* outputs timed"

# Write the summary
set channel [open $summary_file w]
puts $channel [format "%-26s %8s %11s %-58s %6s %s" group worst_ps failing endpoint limit verdict]
foreach line $summary {
    puts $channel $line
}
close $channel
set misses [llength [lsearch -all $summary "* miss"]]
if {$misses > 0} {
    puts "review_paths: FAIL, $misses of [llength $summary] groups miss, summary in $summary_file"
    exit 1
}
puts "review_paths: PASS, [llength $summary] groups, summary in $summary_file"
