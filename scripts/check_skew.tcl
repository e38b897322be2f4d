# Core clock skew at one corner

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]

set limit_ps 80.0

proc cannot_run {message} {
    puts "check_skew: FAIL, cannot run: $message"
    exit 2
}

foreach name {CHECK_DB CORNER FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not given"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
    cannot_run "corner $corner is not SS, FF or TT"
}
if {![file exists $::env(CHECK_DB)]} {
    cannot_run "$::env(CHECK_DB) is missing"
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    cannot_run "SPEF $spef is missing"
}

# Read the database and the corner's libraries
# The macros have typical views only, so the same view serves every corner.
read_db $::env(CHECK_DB)
foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take parasitics from the SPEF, else estimate them from placement
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Drop the OCV derates, because the skew is counted as a spread of plain arrival
unset_timing_derate

# Refuse a database without a clock tree
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
if {[llength [$root_net getITerms]] > 64} {
    cannot_run "clk drives [llength [$root_net getITerms]] pins directly, the database has no clock tree"
}

# Slow one leaf buffer of the tree on request, to show that the check fails
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    set leaf ""
    foreach pin [all_registers -clock clk -clock_pins] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[string match BUF* [get_property $cell ref_name]]} {
            set leaf $cell
            break
        }
    }
    if {$leaf eq ""} {
        cannot_run "no clock buffer found for the fault"
    }
    set_timing_derate -early -cell_delay 6.0 $leaf
    set_timing_derate -late -cell_delay 6.0 $leaf
    puts "Fault: clock buffer [get_full_name $leaf] made six times slower"
}

# Collect every clk register and macro clock pin
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            incr macro_pins
        }
    }
}
if {$macro_pins != 16} {
    cannot_run "$macro_pins macro clock pins, 16 expected on the 15 macros"
}
puts "check_skew: $corner, [dict size $sinks] sinks ($macro_pins on macros), parasitics from the $parasitics"

set latest -1e30
set earliest 1e30
set macro_latest -1e30
set macro_earliest 1e30
dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        cannot_run "$name has no clock arrival"
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin $name
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin $name
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set macro_latest [expr {max($macro_latest, $late)}]
        set macro_earliest [expr {min($macro_earliest, $early)}]
    }
}
set skew [expr {$latest - $earliest}]
puts [format "check_skew: %s earliest %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "check_skew: %s latest %.1f ps at %s" $corner $latest $latest_pin]
puts [format "check_skew: %s macro clock pins from %.1f to %.1f ps" $corner $macro_earliest $macro_latest]
if {$skew > $limit_ps} {
    puts [format "check_skew: FAIL, %s skew %.1f ps, limit %.0f ps" $corner $skew $limit_ps]
    exit 1
}
puts [format "check_skew: PASS, %s skew %.1f ps, limit %.0f ps" $corner $skew $limit_ps]
