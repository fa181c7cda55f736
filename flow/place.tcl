set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_2_pdn.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $build/5_1_global.odb

source flow/spares.tcl

# scan chains
source flow/chains.tcl
write_db $build/5_2_chains.odb

# electrical repair
# repair leaves nets under case analysis alone, so scan_en is freed while ports and nets are
# buffered, and held low again for the timing reports below.
unset_case_analysis [get_ports scan_en]

# constant outputs
# synthesis drives each tied output through a buffer, which repair leaves wherever global
# placement put it. it is moved to its pin, so that its own tie and its wire stay short.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} continue
        set source [[$driver findITerm A] getNet]
        set tied 0
        foreach load [$source getITerms] {
            if {[string match TIE* [[[$load getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$driver getMaster] getWidth], [$pin xMin]))}]
        set y [expr {[$pin yMin] > [$core yMax] ? [$core yMax] - [[$driver getMaster] getHeight] : [$core yMin]}]
        $driver setLocation $x $y
    }
}

# every tied pin gets its own tie cell, since repair doesn't buffer constant nets either
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10

# legalization
detailed_placement
check_placement -verbose
optimize_mirroring

# timing at SS with the functional constraints
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -corner ss -digits 1 \
    -fields {slew cap fanout} > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.txt

# area and vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas {cells 0.0 taps 0.0 macros 0.0}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}
set report [open $reports/place_area.txt w]
puts $report [format "core_area_um2 %.1f" $core_area]
dict for {kind area} $areas {
    puts $report [format "%s_area_um2 %.1f" $kind $area]
}
puts $report [format "utilization_pct %.1f" [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
puts $report [format "cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
