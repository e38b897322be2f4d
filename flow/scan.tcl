# Dickite-BPU scan flop swap
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    stage_failed "the netlist has no scan_en net"
}

# Swap every DFFHQN for the SDFH of the same drive and Vt
# Both cells have only QN and SDFH gives QN = !(SE ? SI : D), so with SE low the function is unchanged.
# SI loops back to the flop's own QN until the chains are stitched, so that no tie net fans out to every flop.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        stage_failed "no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "Swapped $swapped flops to SDFH"

# List what stays outside scan
set report [open $::env(REPORT_DIR)/scan_swap.txt w]
puts $report "# Written by flow/scan.tcl"
puts $report "scan_flops $swapped"
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^SDFH} [$master getName]]} continue
    set sequential 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK}} {
            set sequential 1
        }
    }
    if {$sequential && ![regexp {^ICG} [$master getName]]} {
        puts $report "outside_scan [$inst getName] [$master getName]"
        incr outside
    }
}
puts $report "outside_scan_count $outside"
close $report
puts "Flops left outside scan: $outside"

# Allow only the reset synchronizers outside scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASRHQN} $master]} {
        stage_failed "[$inst getName] ($master) has no scan twin"
    }
}

save_checkpoint $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
