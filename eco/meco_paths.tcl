set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_db $build/meco.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_ECO)
source $platform/setRC.tcl
read_spef -corner ss $build/meco.spef
read_spef -corner ff $build/meco.spef

# worst paths through the used spares, functional mode
set used {}
set file [open $::env(MECO_CHANGED)]
foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} { lappend used [lindex $line 0] }
}
close $file
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -through $outputs -path_delay max -corner ss -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} > $build/reports/meco_patch_setup.txt
report_checks -through $outputs -path_delay min -corner ff -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} > $build/reports/meco_patch_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/meco_patch_electrical.txt
