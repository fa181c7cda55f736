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

proc slow_nets {limit} {
    set found {}
    foreach net [get_nets *] {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin slew_max] > $limit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

set swapped {}
set unfixed {}
for {set round 1} {$round <= 3} {incr round} {
    set nets [slow_nets $limit]
    puts "eco_vt: round $round, [llength $nets] nets over [format %.1f $limit] ps"
    if {![llength $nets]} break
    foreach net $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend unfixed [get_full_name $net]
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} {
            lappend unfixed [get_full_name $net]
            continue
        }
        replace_cell $name $twin
        lappend swapped $name
        puts "eco_vt: $name $master to $twin"
    }
}
puts "eco_vt: [llength $swapped] drivers to SLVT, [llength [lsort -unique $unfixed]] nets without a faster twin"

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
