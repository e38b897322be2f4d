# Trace every clock pin of a routed block back to the clock pin, with its late arrival at SS
# For each register and SRAM clock pin: its late arrival at SS (derating included) on the given SPEF, the
# number of tree stages on its path, how many of them are the tree builder's latency buffers (delaybuf*) and the
# flow's balance buffers (*balance*) and what they take, how many are buffers of the post-route clock steps
# (eco*), and the root gate it hangs on. One line a pin, to CLOCK_PATHS_OUT; scripts/clock_paths_summary.py
# groups them by root gate.

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]
source [file join $repository flow corners.tcl]

foreach name {CHECK_DB CHECK_SPEF CLOCK_PATHS_OUT} {
    if {![info exists ::env($name)] || ($name ne "CLOCK_PATHS_OUT" && ![file exists $::env($name)])} {
        puts "clock_paths: FAIL, cannot run: $name is not given or missing"
        exit 2
    }
}
load_corners $::env(CHECK_DB)
set_wire_estimates
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
# The SDC comes after the parasitics, so that the port budgets take sign-off's reference register
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc [file join $repository constraints bpu_func.sdc]
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc late_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

set out [open $::env(CLOCK_PATHS_OUT) w]
set lines 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master]} {
        continue
    }
    set clock ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
            set clock $iterm
        }
    }
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
        continue
    }
    set arrival [late_arrival $clock]
    if {![string is double -strict $arrival]} {
        continue
    }
    set stages 0
    set delay_stages 0
    set delay_ps 0.0
    set balance_stages 0
    set balance_ps 0.0
    set eco_stages 0
    set root ""
    set iterm $clock
    while {$stages < 100} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set name [$cell getName]
        set input ""
        foreach other [$cell getITerms] {
            if {[[$other getMTerm] getIoType] eq "INPUT" && [[$other getMTerm] getName] in {A CLK}} {
                set input $other
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        # The stage's cell and the wire to the next stage
        set stage_ps [expr {[late_arrival $iterm] - [late_arrival $input]}]
        incr stages
        if {[string match delaybuf* $name]} {
            incr delay_stages
            set delay_ps [expr {$delay_ps + $stage_ps}]
        }
        if {[string match *balance* $name]} {
            incr balance_stages
            set balance_ps [expr {$balance_ps + $stage_ps}]
        }
        if {[string match eco* $name]} {
            incr eco_stages
        }
        if {[string match u_clock_control* $name]} {
            set root $name
        }
        set iterm $input
    }
    puts $out [format "%s %.1f stages %d delaybuf %d %.1f balance %d %.1f eco %d root %s master %s" \
        [$inst getName] $arrival $stages $delay_stages $delay_ps $balance_stages $balance_ps $eco_stages \
        [expr {$root eq "" ? "free" : $root}] $master]
    incr lines
}
close $out
if {!$lines} {
    puts "clock_paths: FAIL, no clock pin traced"
    exit 1
}
puts "clock_paths: $lines clock pins written to $::env(CLOCK_PATHS_OUT)"
