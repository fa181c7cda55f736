# one corner in each session: with several corners loaded the fast view takes the slow clock-to-output
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

set nldm $platform/lib/NLDM
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_128x64.lib
read_db $build/final.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/insch_ecmp_$corner.spef
read_spef $views/insch_ecmp_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_timing_model -library_name insch_ecmp_$corner $views/insch_ecmp_$corner.lib

# corner-free views, once
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/insch_ecmp.lef
    write_sdc $views/insch_ecmp_func.sdc
}
