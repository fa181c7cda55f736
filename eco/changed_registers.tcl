yosys -import

# released RTL as gold, patched RTL as gate
foreach {design files} [list gold $::env(GOLD_RTL) gate $::env(GATE_RTL)] {
    design -reset
    foreach file $::env(MODEL_LIBS) { read_liberty -lib $file }
    foreach file $files { read_verilog -defer $file }
    hierarchy -check -top insch_ecmp
    yosys proc
    flatten

    # macros and clock gates are cut out, and their outputs become inputs of the same name
    delete t:fakeregfile_128x64 t:ICGx1_ASAP7_75t_L
    setundef -undriven -expose
    opt_clean
    memory -nomap
    opt -fast
    yosys rename -top $design
    design -stash $design
}
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# A register whose next state differs fails induction with every other matched signal held equal.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
tee -o $::env(CHANGED_REPORT) equiv_status
