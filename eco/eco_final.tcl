set build $::env(FLOW_BUILD)

read_db $build/eco.odb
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
