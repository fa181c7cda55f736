# env: CHECK_DB, CHECK_HOLD_PATTERN for hold buffers named otherwise, and the goals
# CHECK_HOLD_GOAL_COUNT (hold buffers) and CHECK_HOLD_GOAL_PCT (their share of cell area)
set slvt_limit 35.0
set hold_limit 8.0

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "CELL MIX FAIL: missing database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}]"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "CELL MIX FAIL: $::env(CHECK_DB) holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# hold buffers
# repair_timing -hold names each buffer that it inserts hold<N>, which is Resizer's own prefix
# for them, and no other step of the flow uses that prefix.
set hold_pattern {^hold[0-9]+$}
if {[info exists ::env(CHECK_HOLD_PATTERN)]} { set hold_pattern $::env(CHECK_HOLD_PATTERN) }

set cells 0
set slvt 0
set hold 0
set areas {cell 0.0 tap 0.0 macro 0.0 hold 0.0 physical 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
        set kind physical
    } else {
        set kind cell
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
        if {[regexp $hold_pattern [$inst getName]]} {
            incr hold
            dict set areas hold [expr {[dict get $areas hold] + $area}]
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {$cells == 0} {
    puts "CELL MIX FAIL: no standard cells in $::env(CHECK_DB)"
    exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "CELL MIX FAIL: $::env(CHECK_DB) has no core area"
    exit 1
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * [dict get $areas hold] / [dict get $areas cell]}]
set utilization [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]
set failures 0
puts "database $::env(CHECK_DB)"
puts [format "standard cells %d, %.1f um2 (taps %.1f, macros %.1f, fill and decap %.1f um2 left out)" \
    $cells [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [dict get $areas physical]]
set verdict [expr {$slvt_pct <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "slvt: %d of %d cells, %.2f%% (limit %.0f%%) %s" $slvt $cells $slvt_pct $slvt_limit $verdict]
if {$verdict eq "FAIL"} { incr failures }
set verdict [expr {$hold_pct <= $hold_limit ? "pass" : "FAIL"}]
puts [format "hold buffers: %d named %s, %.1f um2, %.2f%% of cell area (limit %.0f%%) %s" \
    $hold $hold_pattern [dict get $areas hold] $hold_pct $hold_limit $verdict]
if {$verdict eq "FAIL"} { incr failures }
set checks 2
if {[info exists ::env(CHECK_HOLD_GOAL_COUNT)] && $::env(CHECK_HOLD_GOAL_COUNT) ne ""} {
    set verdict [expr {$hold <= $::env(CHECK_HOLD_GOAL_COUNT) ? "pass" : "FAIL"}]
    puts [format "hold buffer goal: %d of at most %d %s" $hold $::env(CHECK_HOLD_GOAL_COUNT) $verdict]
    if {$verdict eq "FAIL"} { incr failures }
    incr checks
}
if {[info exists ::env(CHECK_HOLD_GOAL_PCT)] && $::env(CHECK_HOLD_GOAL_PCT) ne ""} {
    set verdict [expr {$hold_pct <= $::env(CHECK_HOLD_GOAL_PCT) ? "pass" : "FAIL"}]
    puts [format "hold buffer goal: %.2f%% of cell area, at most %.2f%% %s" $hold_pct $::env(CHECK_HOLD_GOAL_PCT) $verdict]
    if {$verdict eq "FAIL"} { incr failures }
    incr checks
}
puts [format "utilization: %.1f%% of the core (%.1f um2), cells, taps and macros" $utilization $core_area]

if {$failures > 0} {
    puts "CELL MIX FAIL: $failures of $checks limits and goals"
    exit 1
}
puts "CELL MIX PASS"
