# hold buffer record: per-database dumps and per-endpoint hold slack
# HOLD_TASK=insts: HOLD_DB -> HOLD_OUT (instances and connections)
# HOLD_TASK=slack: HOLD_DB, HOLD_MODE func|shift, HOLD_SPEF optional -> HOLD_OUT (endpoint slack)
set task $::env(HOLD_TASK)
set out [open $::env(HOLD_OUT) w]
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$task eq "insts"} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            set dir [expr {[$iterm isOutputSignal] ? "o" : "i"}]
            lappend pins "[[$iterm getMTerm] getName]:$dir:[$net getName]"
        }
        puts $out [format "inst\t%s\t%s\t%d\t%.4f\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] \
            [$master isBlock] $area [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        puts $out [format "port\t%s\t%s\t%s" [$bterm getName] [$bterm getIoType] [$net getName]]
    }
    foreach net [$block getNets] {
        puts $out [format "net\t%s\t%s" [$net getName] [$net getSigType]]
    }
    close $out
    exit
}

# slack: one line per endpoint and corner, worst hold path
source $::env(HOLD_REPO)/flow/libraries.tcl
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
    read_sdc $::env(HOLD_REPO)/constraints/insch_ecmp_func.sdc
} else {
    read_sdc $::env(HOLD_REPO)/constraints/insch_ecmp_shift.sdc
    source $::env(HOLD_REPO)/flow/shift_case.tcl
    hold_shift_on_flops
}
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_SPEF_FF)]} {
    read_spef -corner ss $::env(HOLD_SPEF_SS)
    read_spef -corner ff $::env(HOLD_SPEF_FF)
    set source spef
} else {
    estimate_parasitics -placement
    set source placement
}
sta::worst_slack_cmd max

# early and late clock arrival at each register clock pin
set launch {}
set capture {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock corner edge
            if {$edge ne "rise"} continue
            if {$side eq "min"} { dict set launch $name $clock $corner $time } else { dict set capture $name $clock $corner $time }
        }
    }
}

foreach corner {ff ss} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
    foreach pe $ends {
        set path [$pe path]
        set start [$path start_path]
        set start_pin [get_full_name [$start pin]]
        set start_clock [lindex [$path tag] 3]
        set end_clock [get_name [$pe target_clk]]
        set start_kind port
        set launch_time nan
        if {[string first / $start_pin] >= 0} {
            set start_kind [get_property [get_cells -of_objects [$start pin]] ref_name]
            set clock_pin [file dirname $start_pin]/CLK
            if {[dict exists $launch $clock_pin $start_clock $corner]} {
                set launch_time [expr {[dict get $launch $clock_pin $start_clock $corner] * 1e12}]
            }
        }
        set end_pin [get_full_name [$pe pin]]
        puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%.3f" $mode $source $corner \
            $end_pin [expr {[$pe slack] * 1e12}] $start_pin $start_kind $start_clock $end_clock \
            [expr {[$pe data_arrival_time] * 1e12}] [expr {[$pe data_required_time] * 1e12}] \
            [expr {[$pe target_clk_delay] * 1e12}] $launch_time [expr {[$pe margin] * 1e12}]]
    }
}
close $out
