set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

# Nets whose wire alone keeps them over the transition limit after the SLVT step are buffered,
# and only the nets that the buffers touch are routed again, so every other wire stays.
read_db $build/eco_vt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_ECO)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
read_spef -corner ss $build/eco_routed.spef
read_spef -corner ff $build/eco_routed.spef

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# nets to route again: those on new cells, and those of cells whose pins had no access point
# in an earlier attempt (ECO_CLEAR, one instance name a line)
set clear {}
if {[file exists $::env(ECO_CLEAR)]} {
    set file [open $::env(ECO_CLEAR)]
    set clear [split [string trim [read $file]] \n]
    close $file
}
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "eco_fix: frozen cell $name changed"
        }
        if {[lsearch -exact $clear $name] < 0} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
}
foreach {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_fix_drc.rpt -verbose 1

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
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/eco.odb
write_def $build/eco.def

# hand-off netlist without fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/eco.v

# router's markers
set violations 0
if {[file exists $reports/eco_fix_drc.rpt]} {
    set drc [open $reports/eco_fix_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $drc
}

# parasitics and func-mode timing of the ECO revision
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef
set report [open $reports/eco_final.txt w]
foreach corner {ss ff} {
    puts $report [format "func %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
puts $report "drc_violations $violations"
close $report
report_check_types -max_slew -max_capacitance -violators > $reports/eco_final_electrical.txt
