# env: CHECK_DB (routed), CHECK_SPEF
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL missing routed database"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a database without signal wires has nothing to extract
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    puts "FAIL $::env(CHECK_DB) has no routed signal nets"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF).new
file rename -force $::env(CHECK_SPEF).new $::env(CHECK_SPEF)
puts "extracted $routed routed nets of $::env(CHECK_DB) into $::env(CHECK_SPEF)"
