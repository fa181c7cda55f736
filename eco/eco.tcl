set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set mode $::env(ECO_MODE)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(ECO_IN)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_sdc $::env(SDC_ECO)
if {$mode eq "shift"} {
    source flow/shift_case.tcl
    hold_shift_on_flops
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# The route in place (ECO_IN_PLACE=1) keeps every clock wire, and a larger SDFH has its clock
# pin elsewhere, so there a flop is never resized.
set in_place [expr {[info exists ::env(ECO_IN_PLACE)] && $::env(ECO_IN_PLACE)}]
if {$in_place} {
    set_dont_use {SDFH*}
}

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

# frozen database at the ECO's margins
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)
timing_summary $reports/eco_${mode}_before.txt
report_check_types -max_slew -violators > $reports/eco_${mode}_slew_before.txt

# drivers of slow nets to SLVT
# In the route in place, the SLVT twin of a driver mends its net with no new wire, so the twins
# come first and the repair below sees only the nets that they leave.
source eco/vt_swap.tcl
set swapped {}
if {$in_place} {
    set slew_limit [expr {90.0 * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    lassign [swap_slow_drivers $slew_limit eco_$mode] swapped unfixed
    puts "eco: [llength $swapped] drivers to SLVT, [llength $unfixed] nets left over [format %.1f $slew_limit] ps"
    timing_summary $reports/eco_${mode}_swapped.txt
}

# edits
# Only new and resized cells may move in legalization, so every other cell is locked around it.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc legalize_edits {block before} {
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
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -setup_margin 5 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use HB4xp67_ASAP7_75t_L
legalize_edits $block $before

# resized cells that legalization moved
# The frozen check allows no move of a frozen cell. Such a cell gets its frozen master and place
# back and is kept from resizing, so that the next repair buffers its net instead.
set restored {}
for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {$master eq [[$inst getMaster] getName]} continue
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
        replace_cell $name $master
        $inst setOrient $orient
        $inst setLocation {*}$location
        set_dont_touch [get_cells $name]
        lappend restored $name
        incr count
    }
    puts "eco: round $round, $count resized cells restored to their frozen master and place"
    if {$count == 0} break
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
    unset_dont_use HB4xp67_ASAP7_75t_L
    repair_timing -hold -setup_margin 5 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set_dont_use HB4xp67_ASAP7_75t_L
    legalize_edits $block $before
}
if {$count != 0} { error "eco: resized cells still moved after four rounds" }
foreach name $restored {
    unset_dont_touch [get_cells $name]
}
check_placement

# changes against the frozen database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
            puts "eco: moved $name"
        }
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        puts "eco: moved $name"
    }
}
puts "eco: $added cells added, $resized resized, $moved moved in $mode mode, besides [llength $swapped] SLVT twins"

# For the route in place: the cells that the route step must reach, and no wires on their nets
# A cell counts as changed when it is new, moved, or has another footprint. An SLVT twin keeps
# its wires.
if {$in_place} {
    set file [open $::env(ECO_EDITS).changed w]
    set cleared 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            set kind added
        } else {
            lassign [dict get $before $name] frozen_master location orient
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                set kind moved
            } elseif {[footprint $frozen_master] ne [footprint $master]} {
                set kind resized
            } else {
                continue
            }
        }
        puts $file "$name $kind"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} { error "eco: $name changed on clock net [$net getName]" }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    close $file
    puts "eco: wires of $cleared nets removed"
}
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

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

write_db $::env(ECO_EDITS)
