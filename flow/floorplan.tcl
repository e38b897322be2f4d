# Dickite-BPU floorplan
source [file join [file dirname [info script]] settings.tcl]

load_checkpoint $::env(SCAN_DB)
set block [ord::get_db_block]
set outline $::env(OUTLINE)

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Measure the netlist entering the floorplan
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Reserve room for the hold buffers that the macro inputs will need
# The macros' 50 ps hold with the 10% derate, against about 33 ps of clock to Q at FF, takes up to 4,300 BUFx2.
set hold_buffers 4300
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set reserve [expr {$hold_buffers * [um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set cell_area [expr {$cell_area + $reserve}]
puts [format "Cell area with the hold-buffer reserve of %.1f um2: %.1f um2" $reserve $cell_area]

# Find the macros by master
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history_macros [macros_of fakeram_256x128]
set queue_macros [macros_of fakeregfile_64x64]
set bimodal_macros [macros_of fakeram_256x64 $::env(BIMODAL_PATTERN)]
set target_macros {}
foreach inst [macros_of fakeram_256x64] {
    if {$inst ni $bimodal_macros} {
        lappend target_macros $inst
    }
}

# Stack each pair with its low-word macro on top, next to the strip
# The low word holds the tag and the counters, which the resolver in the strip waits for.
proc stack {pair} {
    lassign $pair first second
    if {[string match $::env(UPPER_PATTERN) [$first getName]]} {
        return [list $second $first]
    }
    return [list $first $second]
}
set target_stacks {}
foreach {first second} $target_macros {
    lappend target_stacks [stack [list $first $second]]
}

# Arrange the band from west to east
# Global-history columns in the west, target-buffer way stacks in the middle and the bimodal stack in the east.
# Columns face each other in pairs across five channels, so each channel serves the pins of two columns.
# The in-flight queue sits at the top of the band next to the west pins, facing channel 1.
set columns [list \
    [list $queue_macros MY top] \
    [list [lindex $history_macros 0] R0 bottom] \
    [list [lindex $history_macros 1] MY bottom] \
    [list [lindex $history_macros 2] R0 bottom] \
    [list [lindex $history_macros 3] MY bottom] \
    [list [lindex $target_stacks 0] R0 bottom] \
    [list [lindex $target_stacks 1] MY bottom] \
    [list [lindex $target_stacks 2] R0 bottom] \
    [list [lindex $target_stacks 3] MY bottom] \
    [list [stack $bimodal_macros] R0 bottom]]

set end_margin 2.0
set channel_least 8.0
set halo 1.0
# Stacked macros stand one grid step apart. Abutted, the upper macro's lowest M4 pin (rd_out[0], 48 nm above its
# edge) could be reached only by a wire that breaks the M4 spacing to the lower macro's obstruction, which left
# five of the nine router markers of route-16 after eleven iterations, one in each stack.
set stack_gap 0.432
# The band holds two 42 um macros a step apart. The side pins keep the places that they took at RTL freeze on the
# band of 84 um.
set band_height [expr {84.0 + $stack_gap}]
set pin_band_height 84.0

proc column_width {column} {
    return [um [[[lindex $column 0 0] getMaster] getWidth]]
}

proc faces {left right} {
    return [expr {[lindex $left 1] eq "MY" || [lindex $right 1] eq "R0"}]
}

# Add up the band without its channels
set fixed_width [expr {2 * $end_margin}]
set channels 0
for {set i 0} {$i < [llength $columns]} {incr i} {
    set fixed_width [expr {$fixed_width + [column_width [lindex $columns $i]]}]
    if {$i + 1 < [llength $columns] && [faces [lindex $columns $i] [lindex $columns [expr {$i + 1}]]]} {
        incr channels
    }
}

# Size the core at 50% utilization of the area that the macros leave free
# The height is the whole number of 25-row groups nearest to a rectangle twice as wide as tall, and the width
# then makes the area.
set margin 2.16
set core_area [expr {$macro_area + 2.0 * $cell_area}]
set group_height [expr {$rows_per_group * $row_height}]
set groups [expr {round(sqrt($core_area / 2.0) / $group_height)}]
set core_height [expr {$groups * $group_height}]
set core_width [snap [expr {$core_area / $core_height}] 0.054]

# Take the base outline as it was built, since the short outline keeps its width, macros and pins
if {$outline eq "short"} {
    set stream [open $::env(BASE_FLOORPLAN_REPORT)]
    set base [dict create]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
            dict set base $key $value
        }
    }
    close $stream
    set core_width [dict get $base core_width_um]
    set core_height [dict get $base core_height_um]
    set groups [dict get $base row_groups]
}

# Size the strip that the short outline removes
# It is the fewest whole rows that make at least 4% of the base block's height, margins included.
set strip_rows [expr {int(ceil(0.04 * ($core_height + 2 * $margin) / $row_height - 1e-6))}]
set strip [expr {$strip_rows * $row_height}]
set aspect [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]

# Give the centre channel the width that the columns and the outer channels leave
# The outer channels only take the macro pins and their hold buffers, with the pin nets escaping on M5 over
# the columns. The centre channel, between the history and target-buffer groups, extends the middle of the strip
# downwards, because the strip alone runs out of horizontal tracks there.
set channel_outer 8.64
set centre_channel 2
set channel [expr {floor(($core_width - $fixed_width - ($channels - 1) * $channel_outer) / 0.432) * 0.432}]
if {$channel < $channel_outer} {
    stage_failed [format "a centre channel of %.2f um, narrower than the outer ones" $channel]
}
if {$core_height - $strip < $band_height + 3 * $halo} {
    stage_failed "the short outline leaves no strip above the band"
}

# Report utilization for both outlines
set free_base [expr {$core_width * $core_height - $macro_area}]
set free_short [expr {$core_width * ($core_height - $strip) - $macro_area}]
set utilization_base [expr {100.0 * $cell_area / $free_base}]
set utilization_short [expr {100.0 * $cell_area / $free_short}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin - ($outline eq "short" ? $strip : 0)}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report "# Written by flow/floorplan.tcl"
foreach line [list \
    [format "outline %s" $outline] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_width_um %.3f" $core_width] \
    [format "core_height_um %.3f" $core_height] \
    [format "row_groups %d" $groups] \
    [format "strip_rows %d" $strip_rows] \
    [format "strip_um %.3f" $strip] \
    [format "strip_pct %.2f" [expr {100.0 * $strip / ($core_height + 2 * $margin)}]] \
    [format "die_aspect %.3f" $aspect] \
    [format "die_width_um %.3f" $die_width] \
    [format "die_height_um %.3f" $die_height] \
    [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]] \
    [format "centre_channel_um %.3f" $channel] \
    [format "outer_channel_um %.3f" $channel_outer] \
    [format "utilization_base_pct %.2f" $utilization_base] \
    [format "utilization_short_pct %.2f" $utilization_short]] {
    puts $line
    puts $report $line
}
close $report

# Make the outline
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
if {$outline eq "short"} {
    set core_y1 [expr {$core_y1 - $strip}]
    set die_y1 [expr {$die_y1 - $strip}]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macro band along the south edge
# Origins sit on a 0.432 um grid, where the site and M4 track pitches meet, so the macro pins land on tracks.
set x [snap [expr {$core_x0 + $end_margin}] 0.432]
set channel_centres {}
for {set i 0} {$i < [llength $columns]} {incr i} {
    set column [lindex $columns $i]
    lassign $column macros orientation align
    set y $core_y0
    set stack_height [expr {-$stack_gap}]
    foreach inst $macros {
        set stack_height [expr {$stack_height + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    if {$align eq "top"} {
        set y [expr {floor(($core_y0 + $band_height - $stack_height) / 0.432) * 0.432}]
    }
    foreach inst $macros {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    set x [expr {$x + [column_width $column]}]
    if {$i + 1 < [llength $columns] && [faces $column [lindex $columns [expr {$i + 1}]]]} {
        set width [expr {[llength $channel_centres] == $centre_channel ? $channel : $channel_outer}]
        lappend channel_centres [expr {$x + $width / 2.0}]
        set x [snap [expr {$x + $width}] 0.432]
    }
}
if {$x > $core_x1 - $end_margin + 0.5} {
    stage_failed "the band ends at $x um, past the core"
}

# Check that the macros lie in the core, on the grid and apart
set macros [concat $queue_macros $history_macros $target_macros $bimodal_macros]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] || [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
        stage_failed "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            stage_failed "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Cut rows around the macros and add tap cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Spread pins evenly between two coordinates on a track grid
proc spread_pins {names layer side low high pitch offset} {
    global die_x1 die_y1
    set count [llength $names]
    set tracks [expr {int(floor(($high - $low) / $pitch / max($count - 1, 1)))}]
    if {$tracks < 2} {
        stage_failed "$count pins do not fit on the $side edge between $low and $high"
    }
    set start [snap [expr {($low + $high - ($count - 1) * $tracks * $pitch) / 2.0}] $pitch $offset]
    set positions {}
    foreach name $names {
        set position [expr {$start + [llength $positions] * $tracks * $pitch}]
        switch $side {
            north { set location [list $position [expr {$die_y1 - 0.18}]]; set size {0.024 0.36} }
            south { set location [list $position 0.18]; set size {0.024 0.36} }
            east { set location [list [expr {$die_x1 - 0.18}] $position]; set size {0.36 0.024} }
            west { set location [list 0.18 $position]; set size {0.36 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend positions $position
    }
    return $positions
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        stage_failed "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Keep west and east pins below the strip that the short outline removes
set side_top [expr {$margin + $core_height - $strip - 1.0}]

# Instruction cache, north, at fixed x over the middle half of the edge
set base_die_width $die_x1
set north [port_names ic_*]
spread_pins $north $pin_layer_vertical north [expr {0.25 * $base_die_width}] [expr {0.75 * $base_die_width}] 0.048 0.012

# Back end, west, redirect above retire
set west [concat [port_names be_redirect_*] [port_names be_retire_*]]
if {[llength $west] != [llength [port_names be_*]]} {
    stage_failed "be_ ports other than redirect and retire"
}
spread_pins [lreverse $west] $pin_layer_horizontal west [expr {$core_y0 + $pin_band_height / 4.0}] $side_top 0.048 0.012

# Decode, east
spread_pins [lreverse [port_names dec_*]] $pin_layer_horizontal east [expr {$core_y0 + $pin_band_height / 2.0}] $side_top 0.048 0.012

# Clock, reset and scan by chain, south end of the centre channel under the clock trunk
set scan_names {}
foreach chain {0 1 2 3} {
    lappend scan_names scan_in\[$chain\] scan_out\[$chain\]
}
lappend scan_names scan_en rst_n clk
foreach chain {4 5 6 7} {
    lappend scan_names scan_in\[$chain\] scan_out\[$chain\]
}
foreach name $scan_names {
    if {[$block findBTerm $name] eq "NULL"} {
        stage_failed "no port $name"
    }
}
set centre [lindex $channel_centres $centre_channel]
spread_pins $scan_names $pin_layer_vertical south [expr {$centre - 8.0}] $centre 0.048 0.012

# Register port, south end of the centre channel, east of the clock
spread_pins [port_names reg_*] $pin_layer_vertical south [expr {$centre + 1.0}] [expr {$centre + $channel / 2.0 - 1.0}] \
    0.048 0.012

# Record the pins for the outline check
set pins [open $::env(PIN_TABLE) w]
puts $pins "# Written by flow/floorplan.tcl"
puts $pins "name,side,layer,x_um,y_um"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set side south
        if {$y > $die_y1 - 1.0} { set side north } elseif {$x < 1.0} { set side west } elseif {$x > $die_x1 - 1.0} { set side east }
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        puts $pins [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] $side $layer $x $y]
    }
}
close $pins

save_checkpoint $::env(FLOORPLAN_DB)
