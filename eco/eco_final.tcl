set build $::env(FLOW_BUILD)
set name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

read_db $build/$name.odb
write_def $build/$name.def

# hand-off netlist without fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/$name.v
