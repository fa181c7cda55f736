set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

# hold repair in shift mode, after the tree
# In shift mode every input has a minimum delay of 0 at the scan clock's mean arrival, while in
# func mode the AXI inputs count from the control clock's. The control registers sit behind the
# clock gate's extra latency, so their AXI inputs miss hold by about 33 ps at SS on placement
# estimates. The tree step repairs func mode only; this step adds the shift mode's hold buffers.
read_db $build/6_cts.odb
source flow/libraries.tcl
source flow/shift_case.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
hold_shift_on_flops
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
estimate_parasitics -placement

proc hold_summary {file} {
    set report [open $file w]
    foreach corner {ss ff} {
        puts $report [format "%s hold_wns %.1f hold_tns %.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    close $report
}
hold_summary $reports/shift_hold_before.txt

# Hold is repaired to 10 ps over the 5 ps uncertainty, as in func mode. Setup has 10 ns here; func
# setup is repaired again at global route.
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10 -verbose
set_dont_use HB4xp67_ASAP7_75t_L
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_summary $reports/shift_hold_after.txt
report_checks -path_delay min -group_path_count 10 -corner ss -digits 1 > $reports/shift_hold.txt

set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} { incr added }
}
set report [open $reports/shift_area.txt w]
puts $report "shift_hold_buffers $added"
close $report

write_db $build/6_2_shift.odb
