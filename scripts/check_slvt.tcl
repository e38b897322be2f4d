# SLVT share of the standard cells

set limit_pct 35.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "check_slvt: FAIL, cannot run: CHECK_DB is not given or missing"
    exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_slvt: FAIL, cannot run: $::env(CHECK_DB) holds no block"
    exit 2
}
puts "check_slvt: counting cells of $::env(CHECK_DB)"

# Swap every LVT cell to its SLVT twin on request, to show that the check fails
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
    puts "Fault: $swapped LVT cells swapped to SLVT"
}

# Count cells by threshold flavour, leaving out taps, fill and macros
set counts [dict create L 0 SL 0 R 0]
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        puts "check_slvt: FAIL, cannot run: [$inst getName] is a $name, of no known threshold flavour"
        exit 2
    }
    dict incr counts $flavour
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
    puts "check_slvt: FAIL, cannot run: no standard cells"
    exit 2
}
puts [format "check_slvt: %d LVT, %d SLVT, %d RVT, %d taps, fill and macros left out" \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] $skipped]

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit_pct} {
    puts [format "check_slvt: FAIL, SLVT share %.2f%% of %d standard cells, limit %.0f%%" $share $cells $limit_pct]
    exit 1
}
puts [format "check_slvt: PASS, SLVT share %.2f%% of %d standard cells, limit %.0f%%" $share $cells $limit_pct]
