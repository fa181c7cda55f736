yosys -import

set build $::env(FLOW_BUILD)
set top insch_ecmp

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty -lib $lib
}
read_liberty -lib $::env(MACRO_LIB)

# design
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# coarse and fine generic synthesis
synth -flatten -top $top -run :fine -extra-map $::env(LCU_MAP)
synth -top $top -run fine: -noabc -extra-map $::env(LCU_MAP)
chformal -remove
opt -purge

# register names
# flops are named after the register bit that they hold before mapping, so that equivalence
# and scan reports can match them with the RTL.
splitnets
yosys rename -wire t:*DFF*

# flops
# DFFHQx4 has no scan twin, so only the DFFHQN cells that SDFH replaces are allowed.
dfflibmap -liberty $::env(SEQ_LIB) -dont_use DFFHQx4* -dont_use DFFL* -dont_use DFFASRHQN* -dont_use *DC_*
opt
setundef -zero

# logic
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(ABC_LIBS) {
    lappend liberty -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $build/abc.constr -D $::env(ABC_PERIOD)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports
tee -o $build/synth_stat.txt stat {*}$liberty -liberty $::env(SEQ_LIB) -liberty $::env(MACRO_LIB)
set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set slvt [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set report [open $build/synth_vt.txt w]
puts $report [format "cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report
log [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
