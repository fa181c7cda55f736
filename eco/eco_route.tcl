set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

# detailed route of the edits
# As in the closure stage, an incremental detailed route on the routed database can stop with
# DRT-1231 on pins that no edit touched, so every signal and clock net is routed again from the
# guides that the edit sessions updated. The power grid's special wires stay.
read_db $::env(ECO_EDITS)
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco_route: wires of $cleared nets cleared"

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.txt
global_connect
write_db $build/eco_routed.odb

# router's markers
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set drc [open $reports/eco_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $drc
}

# routed parasitics and func-mode timing at the ECO's margins
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_ECO)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef -corner ss $build/eco_routed.spef
read_spef -corner ff $build/eco_routed.spef
set report [open $reports/eco_after.txt w]
foreach corner {ss ff} {
    puts $report [format "func %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
puts $report "drc_violations $violations"
close $report
report_checks -path_delay max -group_path_count 10 -corner ss -digits 1 \
    -fields {slew cap fanout} > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
