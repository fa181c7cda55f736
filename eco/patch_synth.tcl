yosys -import

set build $::env(MECO_BUILD)

read_liberty -lib $::env(SPARE_LIB)
read_verilog eco/discard_patch.v
synth -flatten -top discard_patch -run :fine
synth -top discard_patch -run fine: -noabc
abc -liberty $::env(SPARE_LIB)
opt_clean -purge
check -assert -mapped
tee -o $build/patch_stat.txt stat -liberty $::env(SPARE_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/patch.v
