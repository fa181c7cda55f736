set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/3_2_pins.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# OpenROAD's scan_replace crashes on this kit, so every DFFHQN is replaced by its SDFH twin here.
# the twins differ in pin count and odb can't swap their masters, so a new instance takes the old
# name and connections. SDFH with SE low stores D and drives QN like DFFHQN, so the function holds.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} $name -> drive flavour]} continue
    set twin [$db findMaster SDFH$drive$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $name"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr counts [$twin getName]
    incr replaced
}

# flops left unreplaced
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
        error "scan: [$inst getName] ($name) is a register without a scan twin"
    }
}

set report [open $build/reports/scan_replace.txt w]
puts $report "replaced $replaced"
dict for {master count} $counts {
    puts $report "$master $count"
}
close $report
puts "scan: $replaced flops replaced ($counts)"

write_db $build/4_1_scan.odb
