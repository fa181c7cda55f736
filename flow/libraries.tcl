# timing views: setup at SS, hold at FF
set nldm $::env(FLOW_PLATFORM)/lib/NLDM
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the macro has one typical view, read at both corners
    read_liberty -corner $corner $nldm/fakeregfile_128x64.lib
}
