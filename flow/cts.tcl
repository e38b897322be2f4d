# Dickite-BPU clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(PLACE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/cts.txt w]
puts $report "# Written by flow/cts.tcl"

# Clock buffers of one threshold flavour: L (LVT) or SL (SLVT, the flow's setting through make)
# SLVT buffers shorten the insertion delay, and with it the unshared clock path that the derating applies to.
set clock_vt [expr {[info exists ::env(CTS_CLOCK_VT)] ? $::env(CTS_CLOCK_VT) : "L"}]
if {$clock_vt ni {L SL}} {
    stage_failed "CTS_CLOCK_VT is $clock_vt, not L or SL"
}
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
puts $report "clock_buffer $clock_buffer"

# Read the functional constraints with scan_en free, so that shift paths get hold repair too
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)
set_wire_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corner_slack placed $report

# Split the widest leaf gates
# A leaf gate whose registers are spread over much of the core gets a tree far deeper than the others, and every
# other branch would then be delayed to meet it. Such a gate is copied, and each copy drives the registers of one
# region.
proc split_loads {loads limit} {
    set xs [lsort -real [lmap load $loads {lindex $load 0}]]
    set ys [lsort -real [lmap load $loads {lindex $load 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit || [llength $loads] < 16} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width > $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set root_gate_pattern u_clock_control.*
set gate_span_limit 150.0
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $root_gate_pattern [$inst getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
    set groups [split_loads $loads $gate_span_limit]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
        foreach input {CLK ENA SE} {
            [$copy findITerm $input] connect [[$inst findITerm $input] getNet]
        }
        set net [odb::dbNet_create $block [[$output getNet] getName]_copy$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach load [lindex $groups $index] {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength [lindex $groups $index]]
        $copy setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "Added $copies copies of wide leaf gates"

# Find the root gates and the free-running clock loads
set clock_port [$block findBTerm clk]
set root_gates {}
set free_loads {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match $root_gate_pattern [[$iterm getInst] getName]]} {
        lappend root_gates [$iterm getInst]
    } else {
        lappend free_loads $iterm
    }
}

# Move every leaf gate to the middle of its loads
# The builder does this only for gates that it reaches through other gates, and the pin buffer below hides them.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $root_gate_pattern [$inst getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    place_inst -name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Drive the free-running loads from a buffer of their own
# The builder then treats the free branch like a fourth root gate and balances it against the other three.
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_free]
foreach iterm $free_loads {
    $iterm disconnect
    $iterm connect $free_net
}
[$free_buffer findITerm A] connect [$clock_port getNet]
[$free_buffer findITerm Y] connect $free_net
puts "Moved [llength $free_loads] free-running clock loads to clkbuf_free"

# Gather the root gates in the middle of the core
# One buffer at the clock pin drives the trunk up to them, so every gated branch and the free branch start at the
# same time. They stay FIRM until the tree is built, because the builder moves every gate that is not fixed.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set centre_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_loads [concat $root_gates [list $free_buffer]]
set offset [expr {-1.5 * [llength $trunk_loads]}]
foreach inst $trunk_loads {
    place_inst -name [$inst getName] -location [list [expr {$centre_x + $offset}] $centre_y]
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + 3.0}]
}
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt] clkbuf_pin]
foreach iterm [[$clock_port getNet] getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$pin_buffer findITerm A] connect [$clock_port getNet]
[$pin_buffer findITerm Y] connect $trunk_net
place_inst -name clkbuf_pin -location [list $centre_x [expr {[ord::dbu_to_microns [$core yMin]] + 2 * $row_height}]]
$pin_buffer setPlacementStatus FIRM
legalize

# Take the SRAM clock pins off their nets
# The builder would put the macros on a tree of their own, clocked well ahead of the registers, and hold repair
# would then fill the channels. They get branches of their own once the tree is built.
set macro_clock_pins {clk rclk wclk}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Disconnected [llength $macro_clocks] macro clock pins"

# Build the tree
# The builder leaves the trunk alone, because two levels of its own there cost 60 ps on the way to four loads
# that sit side by side. It stops with CTS-0118 on the SLVT inverter that it picks as a dummy load, so it places
# none.
cts::set_skip_clock_nets $trunk_net
# Leaf clusters stay within 20 um, since route-12's leaf nets of 50 um and more gave 150 ps of slew at the
# registers against the 60 ps that sign-off allows at TT.
# With CTS_INSERTION_DELAY=0 the builder leaves out the gates' own insertion delay and adds no delay buffers of
# its own, so that the balancing below alone sets each branch's delay (see the tree record).
set tree_options {}
if {[info exists ::env(CTS_INSERTION_DELAY)] && !$::env(CTS_INSERTION_DELAY)} {
    lappend tree_options -no_insertion_delay
}
puts $report "tree_options {$tree_options}"
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_max_diameter 20 -sink_clustering_size 12 -dont_use_dummy_load {*}$tree_options
set_propagated_clock [all_clocks]
foreach inst [concat $trunk_loads [list $pin_buffer]] {
    $inst setPlacementStatus PLACED
}

# Trace clock trees
proc tree_buffer {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match BUF* $cell] || [string match INV* $cell]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock arrival of a pin at a corner, once timing is up to date
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    set arrival ""
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $iterator finish
    return $arrival
}

# Put a clock buffer between a net's driver and its loads
set master [[ord::get_db] findMaster $clock_buffer]
proc insert_stage {net name x y} {
    global block master
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}

# Put a clock buffer between a pin and its net
proc insert_stage_before {iterm name x y} {
    global block master
    set net [$iterm getNet]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
}

# Hang the SRAM clocks on branches of their own
# The macros of one clock net are grouped by pin column. Each column gets a feed buffer beside the net's driver,
# a stage between its macros and a buffer at each clock pin, and the balancing below gives the stage its delay.
# In route-12 one buffer fed every column of a net over 182 um of wire and made the SRAM clocks 100 ps later
# than estimated. One feed per column stays well under the 129 um at which a repeater would gain.
set by_net [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y
    dict lappend by_net $net_name [list $x $y $iterm]
}
set branch_count 0
set macro_pins {}
set column_width 2000
dict for {net_name pins} $by_net {
    set net [$block findNet $net_name]
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set columns [dict create]
    foreach pin $pins {
        dict lappend columns [expr {[lindex $pin 0] / $column_width}] $pin
    }
    dict for {column group} $columns {
        set feed [odb::dbNet_create $block clknet_macro_feed_$branch_count]
        $feed setSigType CLOCK
        set buffer [odb::dbInst_create $block $master clkbuf_macro_feed_$branch_count]
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $feed
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            set sum_x [expr {$sum_x + [lindex $pin 0]}]
            set sum_y [expr {$sum_y + [lindex $pin 1]}]
        }
        set feeder [odb::dbNet_create $block clknet_macro_$branch_count]
        $feeder setSigType CLOCK
        set stage [odb::dbInst_create $block $master clkbuf_macro_$branch_count]
        set macro [[[lindex $group 0 2] getInst] getBBox]
        set side [expr {2 * [lindex $group 0 0] < [$macro xMin] + [$macro xMax] ? -3000 : 3000}]
        $stage setLocation [expr {$sum_x / [llength $group] + $side}] [expr {$sum_y / [llength $group]}]
        $stage setPlacementStatus PLACED
        [$stage findITerm A] connect $feed
        [$stage findITerm Y] connect $feeder
        set index 0
        foreach pin $group {
            lassign $pin x y iterm
            $iterm connect $feeder
            insert_stage_before $iterm macro_${branch_count}_$index [expr {$x + $side}] $y
            lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr index
        }
        incr branch_count
    }
}

puts "Built $branch_count macro clock branches"

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Head every clk branch with the leaf gate or macro stage that starts it
# A branch behind a leaf gate is delayed ahead of the gate, so that the gate's clock moves with its registers and
# the enable keeps its slack. A macro branch is delayed at its topmost net that feeds no other branch. Registers
# that hang straight on a root gate or on the free branch are balanced one leaf net at a time, because the
# builder's trees for them spread further than the skew limit. A register on a net that also feeds buffers or
# gates is a branch of its own.
set register_pins {}
foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
set sinks [concat $register_pins $macro_pins]
set heads [dict create]
set members [dict create]
foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set walk {}
    set head ""
    while {$net ne "NULL"} {
        lappend walk [$net getName]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {$head eq "" && (![tree_buffer $inst] || [regexp {^clkbuf_macro_[0-9]+$} [$inst getName]])} {
            set head [$net getName]
        }
        set net [clock_input $inst]
    }
    set driver [expr {$head eq "" ? "NULL" : [net_driver [$block findNet $head]]}]
    if {$driver eq "NULL" || [string match $root_gate_pattern [[$driver getInst] getName]]} {
        set shared 0
        foreach iterm [[$block findNet [lindex $walk 0]] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ([tree_buffer $load] || [string match ICG* [[$load getMaster] getName]])} {
                set shared 1
            }
        }
        set head [expr {$shared ? [get_full_name $pin] : [lindex $walk 0]}]
    }
    dict lappend heads $head $pin
    foreach name $walk {
        dict set members $name $head 1
    }
    dict set walks [get_full_name $pin] $walk
}
set insertion [dict create]
dict for {head pins} $heads {
    set top ""
    foreach name [dict get $walks [get_full_name [lindex $pins 0]]] {
        if {[dict size [dict get $members $name]] == 1} {
            set top $name
        } elseif {$top ne ""} {
            break
        }
    }
    set net [$block findNet $head]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$net eq "NULL"} {
        dict set insertion $head [sta::sta_to_db_pin [lindex $pins 0]]
    } elseif {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && ![string match $root_gate_pattern [[$driver getInst] getName]]} {
        dict set insertion $head [[$driver getInst] findITerm CLK]
    } else {
        dict set insertion $head [$block findNet $top]
    }
}
puts "Found [dict size $heads] clk branches"

# Mean slow-corner arrival of each branch
proc branch_means {heads} {
    sta::worst_slack_cmd max
    set means [dict create]
    dict for {head pins} $heads {
        set sum 0.0
        set count 0
        foreach pin $pins {
            set arrival [clock_arrival $pin slow]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count} {
            dict set means $head [expr {$sum / $count}]
        }
    }
    return $means
}

# Balance the branches
# Each early branch gets buffers at its head until its mean arrival is within half a stage of the target. The
# target is the latest register arrival less half the skew limit, so the slowest branches set it, but never below
# the mean register arrival.
sta::worst_slack_cmd max
set arrivals {}
foreach pin $sinks {
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Built tree: mean %.1f ps, earliest %.1f ps, latest %.1f ps" $mean [lindex $arrivals 0] \
    [lindex $arrivals end]]
set target [expr {max($mean, [lindex $arrivals end] - $::env(CTS_SKEW_TARGET_PS) / 2.0)}]
puts [format "Balancing clk branches to %.1f ps" $target]
set stage_delay 20.0
set balance_buffers 0
for {set round 1} {$round <= 6} {incr round} {
    set means [branch_means $heads]
    set inserted [dict create]
    dict for {head mean} $means {
        set stages [expr {int(round(($target - $mean) / $stage_delay))}]
        if {$stages < 1} continue
        set point [dict get $insertion $head]
        for {set stage 0} {$stage < $stages} {incr stage} {
            if {[string match *dbITerm $point]} {
                lassign [$point getAvgXY] found x y
                insert_stage_before $point balance_$balance_buffers $x $y
            } else {
                lassign [[net_driver $point] getAvgXY] found x y
                insert_stage $point balance_$balance_buffers $x $y
            }
            incr balance_buffers
        }
        dict set inserted $head $stages
    }
    if {![dict size $inserted]} {
        break
    }
    estimate_parasitics -placement
    set after [branch_means $heads]
    set gained 0.0
    set count 0
    dict for {head stages} $inserted {
        set gained [expr {$gained + ([dict get $after $head] - [dict get $means $head]) / $stages}]
        incr count
    }
    set stage_delay [expr {max(5.0, $gained / $count)}]
    puts [format "Round %d: %d branches delayed, %.1f ps a stage" $round [dict size $inserted] $stage_delay]
}
puts $report "balance_buffers $balance_buffers"

# Legalize the tree
legalize
estimate_parasitics -placement

# Report latency and skew over the clk registers and the SRAM clock pins
sta::worst_slack_cmd max
foreach corner [sta::scenes] {
    set arrivals {}
    foreach pin $sinks {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    foreach line [list [format "cts_latency_ps_%s %.1f" $corner $mean] [format "cts_skew_ps_%s %.1f" $corner $skew]] {
        puts $line
        puts $report $line
    }
    if {$skew > $::env(CTS_SKEW_TARGET_PS)} {
        puts [format "Skew at %s is %.1f ps, over the %s ps target" $corner $skew $::env(CTS_SKEW_TARGET_PS)]
    }
}
report_cts -out_file $report_dir/cts_builder.txt
report_corner_slack tree $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/cts_tree_endpoints.txt
report_checks -to [get_pins u_clock_control*/ENA] -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 > $report_dir/cts_root_gates.txt

# Stop here for a quick trial of the tree
# The database goes beside the stage's own, so that routing never starts from a tree without repair.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
    puts "Tree only: setup and hold repair skipped"
    puts $report "# Tree only: setup and hold repair skipped"
    close $report
    save_checkpoint [file rootname $::env(CTS_DB)]_tree.odb
    exit
}

# Repair setup at the slow corner, then hold at both corners with a margin
repair_design
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS_PERCENT) -max_utilization $::env(PLACE_MAX_UTILIZATION)
set cells_before [llength [$block getInsts]]
repair_hold $::env(HOLD_MARGIN_PS) $::env(PLACE_MAX_UTILIZATION)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# Legalize
legalize
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    stage_failed "illegal placement: $message"
}
estimate_parasitics -placement

# Report
report_corner_slack cts $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/cts_endpoints.txt
puts $report "hold_buffers $hold_buffers"
puts "hold_buffers $hold_buffers"
close $report

save_checkpoint $::env(CTS_DB)
