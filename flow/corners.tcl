# Dickite-BPU timing corners

# Kit process of each flow corner
set corner_process {slow SS fast FF}

proc corner_libraries {corner} {
    global lib_dir corner_process
    set process [dict get $corner_process $corner]
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $libs
}

# Read the cells and the macros at each corner
# The macros ship one typical view, so the same file serves both corners and the SDC derates it.
proc read_corners {{corners {slow fast}}} {
    global lib_dir macro_masters
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc load_corners {path {corners {slow fast}}} {
    read_db $path
    read_corners $corners
}

# Wire estimates
# The platform's clock wire figure is an average of 51 ohm/um over every layer, but the tree runs on M5 and above,
# and M5 has 19 ohm/um. Estimating clock nets as M5 lets the builder use fewer, stronger stages and keeps the
# insertion delay, and with it the hold repair at the SRAMs, near what the routed tree gives.
proc set_wire_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
proc set_upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Report worst slack, total negative slack and violations by corner
proc report_corner_slack {stage report} {
    set lines {}
    foreach name [sta::scenes] {
        set setup [sta::worst_slack_scene $name max]
        set hold [sta::worst_slack_scene $name min]
        lappend lines [format "%s_setup_wns_ps_%s %.1f" $stage $name [sta::time_sta_ui $setup]]
        lappend lines [format "%s_hold_wns_ps_%s %.1f" $stage $name [sta::time_sta_ui $hold]]
    }
    lappend lines [format "%s_setup_tns_ps %.1f" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    lappend lines [format "%s_hold_tns_ps %.1f" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    foreach line $lines {
        puts $line
        puts $report $line
    }
}
