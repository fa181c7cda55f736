set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set mode $::env(CLOSURE_MODE)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(CLOSURE_IN)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode
# the control registers would go untimed here while sign-off times them. scan_en is left free for
# the repair, which then sees both the scan and the data input of every flop.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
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

# routed parasitics before the edits
# Sign-off misses here came from routed wires that the tree and route steps had only estimated:
# data slews of up to 161 ps on long nets of the key builder, and in shift mode hold misses of up
# to 38 ps from AXI inputs into the control registers, which sit behind the gate's extra latency.
# the router's patches are dropped by extraction, so this session reads the last routed SPEF and
# extracts only after the database is written
read_spef -corner ss $::env(CLOSURE_SPEF)
read_spef -corner ff $::env(CLOSURE_SPEF)
timing_summary $reports/closure_${mode}_before.txt
report_check_types -max_slew -violators > $reports/closure_${mode}_slew_before.txt

# edits
# Legalization may move only new and resized cells: a flop that it moved lost its routed pin access
# (DRT-1231), so every other cell is locked around it.
remove_fillers
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -setup_margin 5 -hold_margin 5 -verbose
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $reports/closure_${mode}_congestion.rpt

# fill again, then route what changed
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect

# pin access is found again for cells that legalization moved
pin_access
detailed_route -output_drc $reports/closure_${mode}_drc.rpt -verbose 1
write_db $::env(CLOSURE_OUT)

# routed parasitics after the edits
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(CLOSURE_OUT)].spef
read_spef -corner ss [file rootname $::env(CLOSURE_OUT)].spef
read_spef -corner ff [file rootname $::env(CLOSURE_OUT)].spef
timing_summary $reports/closure_${mode}_after.txt
report_check_types -max_slew -violators > $reports/closure_${mode}_slew_after.txt
