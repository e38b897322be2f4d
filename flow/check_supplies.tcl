# Dickite-BPU supply connection check

# Load CHECK_DB when run alone rather than from pdn.tcl
if {![info exists block]} {
    source [file join [file dirname [info script]] settings.tcl]
    load_checkpoint $::env(CHECK_DB)
    set block [ord::get_db_block]
}

# Unhook a macro's supply pin on request, to show that the check fails
if {[info exists ::env(SUPPLY_FAULT)] && $::env(SUPPLY_FAULT)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            [$inst findITerm VDD] disconnect
            puts "Fault: [$inst getName]/VDD unhooked"
            break
        }
    }
}

# Check that every supply pin is on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    stage_failed "$unconnected supply pins are not connected"
}

# Check that each supply net reaches every cell and macro
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/power_grid_$net.rpt} result] || !$result} {
        stage_failed "the $net grid is broken (see power_grid_$net.rpt)"
    }
}
puts "Every supply pin is connected and both grids are whole"
