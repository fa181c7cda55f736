set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $build/6_2_shift.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# global route
# M1 carries the cell pins and rails, so signals and the clock route on M2 to M7. M8 and M9
# belong to the grid.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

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
timing_summary $reports/route_global_timing.txt
report_checks -path_delay max -group_path_count 10 -corner ss -digits 1 \
    -fields {slew cap fanout} > $reports/route_global_paths.txt

# repair on routed wires
# Routed wires gave some long QN nets of key builder flops up to 161 ps of slew, where placement
# estimates had read under 90, so the electrical repair runs again on the global route, with
# scan_en freed as in the tree step. Routed wires also cost the long paths from control registers
# into the core about 20 ps against their placement estimate, so setup is repaired once more.
# Hold is repaired last, to 6 ps over the uncertainty, which catches the endpoints that global
# route reads more than 4 ps below the tree step's margin.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -setup_margin 5 -hold_margin 6 -verbose
set_dont_use HB4xp67_ASAP7_75t_L
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $reports/route_global_repair_timing.txt
write_db $build/7_1_global.odb

# antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing.
if {[check_antennas -report_file $reports/route_antenna_global.txt]} {
    repair_antennas -iterations 3
    check_placement
}

# fill
# Fill and decap cells go in before detailed routing, so that the router sees their rails and
# no fill lands against a routed wire.
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect

# detailed route
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/route_antenna.txt

# The database is written before extraction, which drops the router's patches.
write_db $build/7_route.odb

# router's markers
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set drc [open $reports/route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $drc
}
set report [open $reports/route_figures.txt w]
puts $report "drc_violations $violations"
close $report

# timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner ss $build/7_route.spef
read_spef -corner ff $build/7_route.spef
timing_summary $reports/route_timing.txt
report_checks -path_delay max -group_path_count 10 -corner ss -digits 1 \
    -fields {slew cap fanout} > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.txt
