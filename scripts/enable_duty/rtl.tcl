yosys -import

set build $::env(DUTY_BUILD)

# design
read_verilog scripts/enable_duty/stubs.v
foreach file $::env(RTL_FILES) {
    read_verilog $file
}
hierarchy -check -top insch_ecmp

# flops with their enables
# Only proc and opt_dff run, so each flop keeps the name of its RTL register and its enable
# is the RTL's load condition rather than a mapped cell.
yosys proc
flatten
opt
opt_dff
opt_clean
stat
select -list t:\$dffe t:\$sdffe t:\$sdffce t:\$adffe t:\$dffsre t:\$aldffe

write_json $build/rtl.json
