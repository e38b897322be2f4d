# Dickite-BPU floorplan and scan rules

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "PASS: $message"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

foreach name {CHECK_DB SCAN_DB PIN_TABLE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name is not given or missing"
        exit 1
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Checking $::env(CHECK_DB)"

# The short outline is judged against the base's height
set placed_outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]

# Global placement is not legal yet, so cells and chains are judged only on a placed database
set placed [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]

# Planned figures
# Two 42 um macros one 0.432 um grid step apart (the plan's macro band)
set band_height 84.432
set halo 1.0
set channel_least 5.5
set utilization_target 50.0
set hold_buffer_reserve 4300
set utilization_tolerance 0.5
set short_utilization_range {54.0 56.0}
set scan_chains 8

# Break the database on request, to show that the check fails
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch $fault {
    "" {}
    west_pin {
        set bpin [lindex [[$block findBTerm be_redirect_valid] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set top [[$block getDieArea] yMax]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 0 [expr {$top - 200}] 360 [expr {$top - 176}]
        puts "Fault: be_redirect_valid moved into the top strip"
    }
    macro_orientation {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} break
        }
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        puts "Fault: [$inst getName] turned to R180"
    }
    routing_layer {
        $block setMaxRoutingLayer [[$tech findLayer M9] getRoutingLevel]
        puts "Fault: signals allowed up to M9"
    }
    keepout {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} break
        }
        set box [$inst getBBox]
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        odb::dbRow_create $block fault_row $site [expr {[$box xMax] + 100}] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
        puts "Fault: a row in the keep-out of [$inst getName]"
    }
    default {
        puts "FAIL: unknown fault $fault"
        exit 1
    }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set rows [expr {round($core_height / $row_height)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows" [um [$die dx]] [um [$die dy]] $core_width $core_height $rows]

# Find the strip, the fewest whole rows that make at least 4% of the base block's height
# The short outline's die plus the strip is the base's die, so its row count is the one that meets both.
set die_height [um [$die dy]]
set strip_rows -1
if {$placed_outline eq "short"} {
    for {set count 0} {$count < 100} {incr count} {
        set base_die [expr {$die_height + $count * $row_height}]
        if {$count == int(ceil(0.04 * $base_die / $row_height - 1e-6))} {
            set strip_rows $count
            break
        }
    }
} else {
    set strip_rows [expr {int(ceil(0.04 * $die_height / $row_height - 1e-6))}]
}
if {$strip_rows < 0} {
    fail "no strip of whole rows fits the short outline's height"
    set strip_rows 0
}
set strip [expr {$strip_rows * $row_height}]
set base_height [expr {$core_height + ($placed_outline eq "short" ? $strip : 0.0)}]
set base_die [expr {$die_height + ($placed_outline eq "short" ? $strip : 0.0)}]
puts [format "Strip of %d rows, %.3f um, %.2f%% of the base block's height of %.3f um" $strip_rows $strip \
    [expr {100.0 * $strip / $base_die}] $base_die]

# Whole 25-row groups of 6.75 um move the height by up to 3%, so the aspect may miss 2 by up to 6%.
set aspect [expr {$core_width / $base_height}]
if {abs($aspect - 2.0) > 0.13} {
    fail [format "core aspect %.3f, planned 2" $aspect]
} else {
    pass [format "core aspect %.3f" $aspect]
}
set base_rows [expr {round($base_height / $row_height)}]
if {$base_rows % $rows_per_group} {
    fail "core height of $rows rows is not a whole number of $rows_per_group-row groups"
} else {
    pass "core height of $rows rows"
}

# Utilization by the plan's count
# Cell area of the netlist entering the floorplan, with the hold-buffer reserve, over the core left free by macros.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(SCAN_DB)
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set cell_area [expr {$cell_area + $hold_buffer_reserve * [um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set free_base [expr {$core_width * $base_height - $macro_area}]
set free_short [expr {$core_width * ($base_height - $strip) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_base}]
set utilization_short [expr {100.0 * $cell_area / $free_short}]
puts [format "Utilization by the plan's count: base %.2f%%, short %.2f%% (%.1f um2 of cells)" $utilization $utilization_short $cell_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, planned %.1f%% +- %.1f" $utilization $utilization_target \
        $utilization_tolerance]
} else {
    pass [format "starting utilization %.2f%%" $utilization]
}
lassign $short_utilization_range low high
if {$utilization_short < $low || $utilization_short > $high} {
    fail [format "short outline utilization %.2f%% outside %.1f to %.1f%%" $utilization_short $low $high]
} else {
    pass [format "short outline utilization %.2f%%" $utilization_short]
}

# Macros by master, orientation and legality
set expected {fakeram_256x64 10 fakeram_256x128 4 fakeregfile_64x64 1}
foreach {master count} $expected {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
    if {$found != $count} {
        fail "$found instances of $master, $count planned"
    }
}
if {[llength $macros] != 15} {
    fail "[llength $macros] macros, 15 planned"
}
set macro_failures $failures
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name stands in [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {[um [expr {[$box yMax] - [$core yMin]}]] > $band_height + 0.01} {
        fail "$name lies above the south band"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }

    # Face the pins to a channel, and a facing macro back to them
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set space [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    set facing ""
    foreach other $macros {
        set second [$other getBBox]
        if {[$second yMin] >= [$box yMax] || [$second yMax] <= [$box yMin]} continue
        set gap [expr {$pins_east ? [$second xMin] - $edge : $edge - [$second xMax]}]
        if {$gap >= 0 && $gap < $space} {
            set space $gap
            set facing $other
        }
    }
    if {[um $space] < $channel_least} {
        fail [format "%s has only %.2f um in front of its pins" $name [um $space]]
    } elseif {$facing ne "" && ([$facing getOrient] eq "MY") == $pins_east} {
        fail "$name faces the back of [$facing getName]"
    }
}
if {$failures == $macro_failures} {
    pass "[llength $macros] macros legal, in the south band, R0 or MY, pins facing channels"
}

# Keep-outs around the macros
set keepout_failures $failures
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [dbu $halo] + 1}]
    set y0 [expr {[$box yMin] - [dbu $halo] + 1}]
    set x1 [expr {[$box xMax] + [dbu $halo] - 1}]
    set y1 [expr {[$box yMax] + [dbu $halo] - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            fail "row [$row getName] runs into the keep-out of [$inst getName]"
            break
        }
    }
}
foreach cell [expr {$placed ? [$block getInsts] : {}}] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set area [$cell getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$area xMin] < [$box xMax] + [dbu $halo] && [$box xMin] - [dbu $halo] < [$area xMax] &&
            [$area yMin] < [$box yMax] + [dbu $halo] && [$box yMin] - [dbu $halo] < [$area yMax]} {
            fail "[$cell getName] lies in the keep-out of [$inst getName]"
        }
    }
}
if {$failures == $keepout_failures} {
    pass "no row [expr {$placed ? "or cell " : ""}]within $halo um of a macro"
}

# Pin sides and positions
proc pin_side {name} {
    foreach {pattern side} {ic_* north dec_* east be_* west reg_* south scan_* south clk south rst_n south} {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}
set pin_failures $failures
set signal_pins 0
set side_top [expr {[$core yMin] + [dbu [expr {$base_height - $strip}]]}]
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "$name has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set side [pin_side $name]
    switch $side {
        north { set on_side [expr {[$box yMax] == [$die yMax]}]; lappend north [list $name [expr {([$box xMin] + [$box xMax]) / 2}]] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
        east { set on_side [expr {[$box xMax] == [$die xMax]}] }
        west { set on_side [expr {[$box xMin] == [$die xMin]}] }
        default { fail "$name belongs to no side"; continue }
    }
    if {!$on_side} {
        fail "$name is not on the $side edge"
    }
    if {$side in {east west} && [$box yMax] > $side_top} {
        fail [format "%s lies in the top 4%% of the height (y %.3f um)" $name [um [$box yMax]]]
    }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "$name is on $layer"
    }
}

# North pins in order at fixed x over the middle of the edge
set previous -1
foreach item [lsort -dictionary -index 0 $north] {
    lassign $item name x
    if {$x <= $previous} {
        fail "$name breaks the order of the north pins"
    }
    if {$x < [$die xMin] + [$die dx] / 5 || $x > [$die xMax] - [$die dx] / 5} {
        fail "$name lies outside the middle of the north edge"
    }
    set previous $x
}

# Pins where the floorplan put them, north pins by x only
set stream [open $::env(PIN_TABLE)]
set recorded 0
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] name side layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "$name from the pin table is missing"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set here_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set here_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($here_x - $x) > 0.001 || ($side ne "north" && abs($here_y - $y) > 0.001)} {
        fail "$name moved from ($x, $y) to ($here_x, $here_y)"
    }
    incr recorded
}
close $stream
if {$failures == $pin_failures} {
    pass "$signal_pins pins on their sides, west and east out of the top [format %.2f $strip] um, $recorded at their recorded places"
}

# Routing layers
set layer_failures $failures
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set m2 [[$tech findLayer M2] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
if {$min_layer != $m2 || $max_layer != $m7} {
    fail "signals route on levels $min_layer to $max_layer, not M2 to M7"
}
if {[$block getMaxLayerForClock] > $m7 || [$block getMinLayerForClock] < $m2} {
    fail "clocks route outside M2 to M7"
}
if {$signal_layers ne "M2-M7"} {
    fail "the flow routes signals on $signal_layers"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]] || [$net getWire] ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $m7} {
                    fail "[$net getName] has wires above M7"
                    break
                }
            }
        }
    }
}
if {$failures == $layer_failures} {
    pass "signals on M2 to M7, clocks on levels [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
}

# Scan chains, once stitched
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Flop that drives a pin directly or through buffers and inverters
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Loads reached from a net through buffers
proc serial_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set first_loads [serial_loads [[$block findBTerm scan_in\[0\]] getNet]]
if {![llength $first_loads]} {
    if {$placed} {
        fail "the scan chains are not stitched"
    } else {
        puts "NOTE: scan chains not stitched yet, [llength $scan_flops] scan flops"
    }
} else {
    set chain_failures $failures
    set in_chain 0
    set seen [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set clock [expr {$chain < $scan_chains - 1 ? "clk" : "reg_clk"}]
        set loads [serial_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
        set length 0
        set last ""
        while {1} {
            if {[llength $loads] != 1} {
                fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] serial loads)"
                break
            }
            lassign [lindex $loads 0] kind load
            if {$kind eq "port"} {
                if {$load ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on $load"
                }
                break
            }
            if {[dict exists $seen $load]} {
                fail "chain $chain loops at [$load getName]"
                break
            }
            dict set seen $load 1
            if {[clock_port [$load findITerm CLK]] ne $clock} {
                fail "chain $chain on $clock holds [$load getName], clocked from [clock_port [$load findITerm CLK]]"
            }
            incr length
            set last $load
            set loads [serial_loads [[$load findITerm QN] getNet]]
        }

        # End on no synchronizer's first stage
        if {$last ne ""} {
            set source [driving_flop [$last findITerm D]]
            if {$source ne "" && [clock_port [$source findITerm CLK]] ne $clock} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
        puts "Chain $chain on $clock: $length flops"
        incr in_chain $length
    }
    if {$in_chain != [llength $scan_flops]} {
        fail "[llength $scan_flops] scan flops, [expr {$in_chain}] in chains"
    }
    if {$failures == $chain_failures} {
        pass "$scan_chains chains hold all [llength $scan_flops] scan flops, each on one clock"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all rules hold"
