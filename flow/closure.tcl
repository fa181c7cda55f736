set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set mode $::env(CLOSURE_MODE)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(CLOSURE_IN)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
# In shift mode scan_en is held on the scan flops' SE pins instead of the port (flow/shift_case.tcl).
if {$mode eq "shift"} {
    source flow/shift_case.tcl
    hold_shift_on_flops
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

proc timing_summary {file} {
    set report [open $file w]
    foreach corner {ss ff} {
        puts $report [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    close $report
}

# parasitics before the edits
# Each session reports the misses that it starts from on the routed SPEF. The func session starts
# from the shift session's edits, whose new nets are not in that SPEF, so its report leaves their
# wires out.
read_spef -corner ss $::env(CLOSURE_SPEF)
read_spef -corner ff $::env(CLOSURE_SPEF)
timing_summary $reports/closure_${mode}_before.txt
report_check_types -max_slew -violators > $reports/closure_${mode}_slew_before.txt

# edits
# Legalization may move only new and resized cells: every other cell is locked around it.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The repair runs on the routed SPEF, not on a global-route estimate: on the first closure
# round the estimate read no slew over the limit and no hold under the margin where the SPEF
# read 121.9 ps and +5.1 ps, and nothing was repaired.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
# Hold is repaired to 6 ps over the uncertainty: the detailed route after the edits moves slack
# by a few ps against the SPEF that they start from.
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -setup_margin 5 -hold_margin 6 -verbose
set_dont_use HB4xp67_ASAP7_75t_L
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# the cells that the edits added, resized or moved, for the log
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
puts "closure: $changed cells new, resized or moved in $mode mode"
global_route -end_incremental -congestion_report_file $reports/closure_${mode}_congestion.rpt

# fill again
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect

# The edited database is routed by flow/closure_route.tcl.
write_db $::env(CLOSURE_EDITS)
