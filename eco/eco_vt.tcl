set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

# Nets that the new routes left over the transition limit get a faster driver. The SLVT twin of
# an LVT cell has the same footprint and pins, so the wires and the placement stay as routed.
# The step runs after the route of the edits and again after the route of the buffer step
# (ECO_VT_IN, its SPEF, ECO_VT_OUT and the report name ECO_VT_TAG).
set report_name $::env(ECO_VT_TAG)
read_db $::env(ECO_VT_IN)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_ECO)
read_spef -corner ss [file rootname $::env(ECO_VT_IN)].spef
read_spef -corner ff [file rootname $::env(ECO_VT_IN)].spef

set block [ord::get_db_block]
set db [ord::get_db]
set limit [expr {90.0 * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]

source eco/vt_swap.tcl
lassign [swap_slow_drivers $limit eco_vt] swapped unfixed
puts "eco_vt: [llength $swapped] drivers to SLVT, [llength $unfixed] nets without a faster twin"

# timing after the swaps
set report [open $reports/$report_name.txt w]
foreach corner {ss ff} {
    puts $report [format "func %s setup_wns %.1f hold_wns %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $report "nets over [format %.1f $limit] ps: [llength [slow_nets $limit]]"
close $report
report_check_types -max_slew -max_capacitance -violators > $reports/${report_name}_electrical.txt

write_db $::env(ECO_VT_OUT)
