# env: CHECK_DB, CHECK_NETLIST
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL missing database"
    exit 1
}
read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST).new
file rename -force $::env(CHECK_NETLIST).new $::env(CHECK_NETLIST)
