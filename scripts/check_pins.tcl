# Pin sides and positions across the outlines

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc cannot_run {message} {
    puts "check_pins: FAIL, cannot run: $message"
    exit 2
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_side {name} {
    foreach {pattern side} {ic_* north dec_* east be_* west reg_* south scan_* south clk south rst_n south} {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

proc read_pin_table {path} {
    set pins [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string match #* $line] || [string match name,* $line]} continue
        set fields [split $line ,]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
            close $stream
            cannot_run "unparsed line in $path: $line"
        }
        lassign $fields name side layer x y
        dict set pins $name [list $side $x $y]
    }
    close $stream
    if {![dict size $pins]} {
        cannot_run "$path lists no pins"
    }
    return $pins
}

foreach name {CHECK_DB BASE_FLOORPLAN_REPORT BASE_PIN_TABLE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        cannot_run "$name is not given or missing"
    }
}

# An empty SHORT_PIN_TABLE asks for the base alone
set short_table [expr {[info exists ::env(SHORT_PIN_TABLE)] ? $::env(SHORT_PIN_TABLE) : ""}]
if {$short_table ne "" && ![file exists $short_table]} {
    cannot_run "short pin table $short_table is missing"
}

# Read the base height and its top strip
set stream [open $::env(BASE_FLOORPLAN_REPORT)]
set figures [dict create]
while {[gets $stream line] >= 0} {
    if {[llength $line] == 2 && ![string match #* $line]} {
        dict set figures {*}$line
    }
}
close $stream
foreach name {outline core_height_um strip_um} {
    if {![dict exists $figures $name]} {
        cannot_run "$::env(BASE_FLOORPLAN_REPORT) lacks $name"
    }
}
if {[dict get $figures outline] ne "base"} {
    cannot_run "$::env(BASE_FLOORPLAN_REPORT) is not the base outline's report"
}
set side_height [expr {[dict get $figures core_height_um] - [dict get $figures strip_um]}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set side_top [expr {[$core yMin] + [ord::microns_to_dbu $side_height]}]
puts "check_pins: $::env(CHECK_DB), west and east pins below y [format %.3f [um $side_top]] um"

set base [read_pin_table $::env(BASE_PIN_TABLE)]
set short [expr {$short_table ne "" ? [read_pin_table $short_table] : [dict create]}]

# Move one west pin into the top strip on request, to show that the check fails
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    set bpin [lindex [[$block findBTerm be_redirect_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] - 2 * $height}] [expr {[$die xMin] + $width}] [expr {[$die yMax] - $height}]
    if {[dict size $short]} {
        lassign [dict get $short be_redirect_valid] side x y
        dict set short be_redirect_valid [list $side $x [format %.3f [expr {$y + 0.048}]]]
    }
    puts "Fault: be_redirect_valid moved into the top strip, and 48 nm up in the short pin table"
}

# Check sides and the top strip in the database
set counts [dict create north 0 east 0 west 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $name]
    set bpins [$bterm getBPins]
    if {$side eq ""} {
        fail "$name belongs to no side"
        continue
    }
    if {![llength $bpins]} {
        fail "$name has no pin shape"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    switch $side {
        north { set on_side [expr {[$box yMax] == [$die yMax]}] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
        east { set on_side [expr {[$box xMax] == [$die xMax]}] }
        west { set on_side [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$on_side} {
        fail "$name is not on the $side edge"
    }
    if {$side in {east west} && [$box yMax] > $side_top} {
        fail [format "%s reaches y %.3f um, into the top 4%% of the base height" $name [um [$box yMax]]]
    }
    if {![dict exists $base $name]} {
        fail "$name is missing from the base pin table"
    }
    dict incr counts $side
}
puts "check_pins: database pins [join [lmap {side count} $counts {format "%s %d" $side $count}] {, }]"

# Check sides in the pin tables
foreach {table pins} [list base $base short $short] {
    dict for {name place} $pins {
        if {[lindex $place 0] ne [pin_side $name]} {
            fail "$name is on the [lindex $place 0] side in the $table table, the plan gives [pin_side $name]"
        }
    }
}

# Compare the outlines
# West, east and south pins keep their exact places, north pins their x and order.
if {$short_table eq ""} {
    puts "check_pins: no short pin table given, outlines not compared"
} else {
    set moved 0
    dict for {name place} $base {
        if {![dict exists $short $name]} {
            fail "$name is missing from the short pin table"
            continue
        }
        lassign $place side x y
        lassign [dict get $short $name] short_side short_x short_y
        if {$side eq "north"} {
            set same [expr {abs($x - $short_x) < 0.0005}]
        } else {
            set same [expr {abs($x - $short_x) < 0.0005 && abs($y - $short_y) < 0.0005}]
        }
        if {!$same} {
            incr moved
            if {$moved <= 10} {
                fail "$name is at ($x, $y) in the base and ($short_x, $short_y) in the short outline"
            }
        }
    }
    if {$moved > 10} {
        fail "[expr {$moved - 10}] more pins moved between the outlines"
    }
    dict for {name place} $short {
        if {![dict exists $base $name]} {
            fail "$name is in the short pin table only"
        }
    }
    foreach pins [list $base $short] table {base short} {
        set north [lsort -real -index 1 [lmap name [dict keys $pins] {
            if {[lindex [dict get $pins $name] 0] ne "north"} continue
            list $name [lindex [dict get $pins $name] 1]
        }]]
        dict set order $table [lmap item $north {lindex $item 0}]
    }
    if {[dict get $order base] ne [dict get $order short]} {
        fail "north pins are in another order in the short outline"
    }
    puts "check_pins: [dict size $base] base and [dict size $short] short pins compared"
}

set total [expr {[dict get $counts north] + [dict get $counts east] + [dict get $counts west] + [dict get $counts south]}]
if {$failures} {
    puts "check_pins: FAIL, [expr {$failures == 1 ? "1 problem" : "$failures problems"}] over $total pins"
    exit 1
}
puts "check_pins: PASS, $total pins on their sides, west and east below the top strip, [expr {$short_table ne "" ? "both outlines alike" : "short outline not compared"}]"
