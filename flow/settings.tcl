# Dickite-BPU flow settings

set design bpu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Slow-corner timing views, LVT first so that its units rule the SDC
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Placement grid
set site asap7sc7p5t
set row_height 0.27
set rows_per_group 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Cells that repair may not use
# The fractional drives crowd the pins, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Hold delay cells
# The fractional drives stay barred, but hold repair may use the delay cells, which give the delay that an SRAM
# input needs in one cell where it takes a chain of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin utilization} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -max_utilization $utilization
    set_dont_use $hold_cells
}

# Pad every cell by one site on each side in legalization
# Abutting cells left the router's first pass with 30,000 markers on the M1 and M2 pin shapes (route-12).
set cell_padding 1
proc set_cell_padding {} {
    global cell_padding
    set_placement_padding -global -left $cell_padding -right $cell_padding
}

# Legalize with padding, and without where the hold buffers leave no room for it
# A failed legalization keeps the moves that it made before it stopped: in cts-15 its rip-up passes carried
# cells of a return-stack mux chain 30 um out of their cluster, and setup fell from -73 to -336 ps. So every
# cell goes back to where it stood before the second try.
proc legalize {} {
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend saved [list $inst [$inst getOrient] {*}[$inst getLocation]]
        }
    }
    set_cell_padding
    if {![catch {detailed_placement} message]} {
        return
    }
    # Second try: padding for every cell but the hold cells
    puts "Legalization with padding failed ($message), legalizing without padding on the hold cells"
    restore_places $saved
    set hold_insts [get_cells -quiet hold*]
    if {[llength $hold_insts] && ![catch {
        set_placement_padding -instances $hold_insts -left 0 -right 0
        set_placement_padding -masters $::hold_cells -left 0 -right 0
        detailed_placement
    } message]} {
        return
    }
    puts "Legalization failed again ($message), legalizing without any padding"
    restore_places $saved
    set_placement_padding -global -left 0 -right 0
    if {![catch {detailed_placement} message]} {
        return
    }
    # Last try: a wider search for the few cells that found no site within the default reach
    # In the short outline's clock-tree stage three cells of the return-stack register array found no free site
    # within 500 sites and 100 rows of where repair had left them. The reach bounds each cell's move, so the cells
    # that found a site nearby stay where they land.
    puts "Legalization failed without padding ($message), widening the search to 2,000 sites and 300 rows"
    restore_places $saved
    detailed_placement -max_displacement {2000 300}
}

proc restore_places {saved} {
    foreach item $saved {
        lassign $item inst orient x y
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}

# Tap cells every 25 um, well inside the 30 um rule
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

proc read_libraries {} {
    global slow_libs lib_dir macro_masters
    foreach lib $slow_libs {
        read_liberty $lib
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_physical {} {
    global tech_lef cell_lefs lef_dir macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

proc load_checkpoint {path} {
    read_db $path
    read_libraries
}

proc save_checkpoint {path} {
    file mkdir [file dirname $path]
    write_db $path
    puts "Wrote $path"
}

proc stage_failed {message} {
    puts "ERROR: $message"
    exit 1
}

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
suppress_message STA 1212
