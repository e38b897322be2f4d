# Standard-cell power from simulated activity, typical corner

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]

proc cannot_run {message} {
    puts "power_report: FAIL, cannot run: $message"
    exit 2
}

foreach name {POWER_DB FUNC_SDC POWER_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not given"
    }
}
foreach name {POWER_DB FUNC_SDC POWER_ACTIVITY} {
    if {![file exists $::env($name)]} {
        cannot_run "$::env($name) is missing"
    }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    cannot_run "SPEF $spef is missing"
}

# Read the design and the typical libraries
read_db $::env(POWER_DB)
foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
            SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Propagate the clocks once a tree is built
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] <= 64}]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [expr {$::clock_tree_built ? [all_clocks] : {}}]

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
puts "power_report: [file tail $::env(POWER_ACTIVITY)], parasitics from the $parasitics, clock tree [expr {$::clock_tree_built ? "built" : "not built"}]"

# Read toggles per second and duty of every net
set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line " "]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        cannot_run "unparsed line in $::env(POWER_ACTIVITY): $line"
    }
    dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $stream

# Annotate every cell pin with the activity of its net, and every data input port
set pins 0
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set standard [expr {![$master isBlock]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        incr pins $standard
        if {![dict exists $activity [$net getName]]} {
            incr missing $standard
            if {$standard && $missing <= 5} {
                puts "power_report: no activity for net [$net getName]"
            }
            continue
        }
        lassign [dict get $activity [$net getName]] density duty
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $density $duty
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk reg_clk} && [dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        sta::set_power_input_port_activity $port $density $duty
    }
}
puts [format "power_report: %d of %d standard-cell pins annotated from the dump" [expr {$pins - $missing}] $pins]

report_power
set power [sta::design_power [sta::cmd_scene]]
puts "power_report: design_power $power"
