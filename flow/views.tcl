# Dickite-BPU hand-off views
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Name this script at the top of a written view
proc mark_view {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {[file extension $path] eq ".lib"} {
        regsub {comment\s*:\s*"";} $text {comment : "Written by flow/views.tcl";} text
    } else {
        set text "# Written by flow/views.tcl\n$text"
    }
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

# Abstract, netlist and constraints, at the slow corner
if {$view eq "abstract"} {
    load_corners $::env(FINAL_DB) slow
    read_spef -corner slow [file rootname $::env(FINAL_DB)]_slow.spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_sdc -no_timestamp $view_dir/$design.sdc
    mark_view $view_dir/$design.lef
    mark_view $view_dir/$design.sdc
    file copy -force $::env(FINAL_NETLIST) $view_dir/$design.v
    foreach corner {slow typical fast} {
        file copy -force [file rootname $::env(FINAL_DB)]_$corner.spef $view_dir/${design}_$corner.spef
    }
    puts "Wrote the abstract, netlist, constraints and parasitics in $view_dir"
    exit
}

# Timing model of one corner, alone in its session
# With several corners loaded, the fast model takes the slow clock-to-output and would hide hold misses above.
load_corners $::env(FINAL_DB) $view
read_spef -corner $view [file rootname $::env(FINAL_DB)]_$view.spef

# Read the constraints without input drivers
# write_timing_model counts the driving cell into every arc, clock pin included, and the parent adds its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
mark_view $view_dir/${design}_$view.lib
puts "Wrote $view_dir/${design}_$view.lib"
