set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

# Nets whose wire alone keeps them over the transition limit after the SLVT step are buffered,
# and hold is repaired on the routed parasitics.
read_db $build/eco_vt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_ECO)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* SDFH*}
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

# The routed wires of the released nets took up to 8 ps of the edits' hold margin on a few
# flop-to-flop paths, so hold is repaired again on the routed parasitics.
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -setup_margin 5 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use HB4xp67_ASAP7_75t_L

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

# wires of the nets on new cells, whose names the route step reads
set cleared 0
set file [open $build/eco_fix_edits.odb.changed w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "eco_fix: frozen cell $name changed"
        }
        continue
    }
    puts $file "$name added"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
close $file
puts "eco_fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, wires of $cleared nets removed"
global_route -end_incremental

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
write_db $build/eco_fix_edits.odb
