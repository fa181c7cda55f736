set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set_thread_count $::env(FLOW_THREADS)

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/synth.v
link_design insch_ecmp

# area from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# outline
# the die is exactly twice as wide as it is high. the core keeps a margin of eight rows (2.16 um)
# on every side, which puts its south edge on the M4 track grid of the macro pins. the height was
# solved from (2h - 2m)(h - 2m) = core area at the first RTL freeze, and the outline is held at
# those rows since, so later netlists keep the frozen outline.
set row_height 0.270
set site_width 0.054
set margin [expr {8 * $row_height}]
set rows $::env(CORE_ROWS)
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, target core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_target $::env(CORE_UTILIZATION)]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t

# tracks
source $platform/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.txt w]
puts $report [format "standard_cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $build/2_floorplan.odb
