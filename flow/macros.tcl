set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set_thread_count $::env(FLOW_THREADS)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros in lookup order
set lookup_order {
    label_ram0 label_ram1 label_ram2 label_ram3
    group_ram
    path_ram0 path_ram1
    bucket_ram0 bucket_ram1 bucket_ram2 bucket_ram3
}
set macros {}
foreach name $lookup_order {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        if {[regexp "(^|\\.)$name\\." [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of fakeregfile_128x64 match $name"
    }
    lappend macros [lindex $found 0]
}
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$all_macros != [llength $lookup_order]} {
    error "macros: the netlist holds $all_macros macros, the row takes [llength $lookup_order]"
}

# row along the south edge
# the pins of fakeregfile_128x64 lie on its west edge in M4, so a macro in MY faces east and one in
# R0 faces west. pairs face each other across a shared pin channel and stand back to back with
# their neighbours. the group table faces the gap, which takes the south pins and the control logic.
set orientations {MY R0 MY R0 MY MY R0 MY R0 MY R0}
set gap_after group_ram
set minimum_gap 24.0
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channels 0
for {set i 1} {$i < [llength $macros]} {incr i} {
    set west [lindex $orientations [expr {$i - 1}]]
    set east [lindex $orientations $i]
    if {$west eq "MY" && $east eq "R0"} { incr channels }
}
# channels take what the gap leaves, up to 14 um and no less than 6 um.
set free [expr {$core_right - $core_left - [llength $macros] * $macro_width}]
set channel [expr {min(14.0, floor(($free - $minimum_gap) / $channels / 0.054) * 0.054)}]
if {$channel < 6.0} {
    error [format "macros: pin channels of %.2f um, less than 6 um" $channel]
}
set gap [expr {$free - $channels * $channel}]
if {$macro_height > 0.4 * ($core_top - $core_bottom)} {
    error "macros: the row reaches into the north 60% of the core"
}
puts [format "macros: %d macros of %.2f x %.2f um, %d channels of %.1f um, gap %.1f um" \
    [llength $macros] $macro_width $macro_height $channels $channel $gap]

set x $core_left
set y $core_bottom
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set name [lindex $lookup_order $i]
    set orientation [lindex $orientations $i]
    if {$i > 0} {
        set west [lindex $orientations [expr {$i - 1}]]
        if {$west eq "MY" && $orientation eq "R0"} { set x [expr {$x + $channel}] }
        if {[lindex $lookup_order [expr {$i - 1}]] eq $gap_after} { set x [expr {$x + $gap}] }
    }
    set x [expr {round($x * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-12s %-2s at %8.3f %8.3f  %s" $name $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
    set x [expr {$x + $macro_width}]
}

# keep-outs
# rows within 2 um of a macro are cut, so no cell sits against its edge. the pin channels get soft
# blockages, so that global placement leaves them to the buffers that repair puts on macro nets.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
for {set i 1} {$i < [llength $macros]} {incr i} {
    if {[lindex $orientations [expr {$i - 1}]] ne "MY" || [lindex $orientations $i] ne "R0"} continue
    set west [[lindex $macros [expr {$i - 1}]] getBBox]
    set east [[lindex $macros $i] getBBox]
    create_blockage -soft -region [list \
        [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
        [expr {double([$east xMin]) / $dbu}] [expr {double([$east yMax]) / $dbu + $halo}]]
}

# taps
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/3_1_macros.odb
