set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_place.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um. The tree is routed high, so it is estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# sinks kept off the tree
# The tree builder puts macros and clock gates on trees of their own, which clock them well ahead
# of their registers, and it cannot balance the gated branch behind a generated clock. Every gate's
# clock pin is taken off clk here and hung on the register tree once it is built. Each macro clock
# pin must be driven by its port's gate.
set macros {}
set port_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set gate ""
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        dict set port_gates [$gate getName] [list $inst $pin]
    }
    lappend macros $inst
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [$inst getName]/CLK is not on clk"
    }
    $iterm disconnect
    if {![dict exists $port_gates [$inst getName]]} { lappend gates $inst }
}
puts "cts: [llength $macros] macros, [dict size $port_gates] macro port gates and [llength $gates] other clock gates taken off clk"

# register tree
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

source flow/chain_order.tcl

# port buffer
# The tree builder puts its root in the middle of the registers, so the port's driver would see
# 50 um of wire. A buffer at the pin takes that wire instead, and the port's net stays short
# enough for the macro trunks to hang on it.
set port_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port]
set port_net [odb::dbNet_create $block clknet_port]
$port_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {[$pin_box xMin] - [$port_master getWidth] / 2}] [$core yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement

# clock arrival at one pin, in ps at each corner
proc arrival {pin {clock core_clk}} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times $clock]} { return {} }
    return [dict map {corner time} [dict get $times $clock] { expr {$time * 1e12} }]
}

# mean arrival of the registers of one clock at each corner
proc register_mean {clock} {
    set sums {}
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict for {corner time} $corners {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time * 1e12}]
        }
        incr count
    }
    return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

proc timing_update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Hang pins on the tree net whose arrival at ss comes nearest the target, counting half a
# picosecond for each micron of wire from the net's nearest pin to the location. Nets later
# than the limit are left out. The port's own net counts too.
proc hang {iterms location target {limit 1e9}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $location x y
    set best {}
    set taps [list [list [[$block findBTerm clk] getNet] clkbuf_port/A]]
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]]} {
            lappend taps [list [[$inst findITerm Y] getNet] [$inst getName]/Y]
        }
    }
    foreach tap $taps {
        lassign $tap net pin
        set times [arrival $pin]
        if {![dict exists $times ss]} continue
        set time [dict get $times ss]
        if {$time > $limit} continue
        set distance 1e9
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set distance [expr {min($distance, (abs($pin_x - $x * $dbu) + abs($pin_y - $y * $dbu)) / double($dbu))}]
        }
        set cost [expr {abs($time - $target) + 0.5 * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $time $distance]
        }
    }
    if {![llength $best]} {
        return [hang $iterms $location $target]
    }
    lassign $best cost net time distance
    foreach iterm $iterms { $iterm connect $net }
    puts [format "cts: %d pins on %s, %.1f ps at ss for a target of %.1f ps, %.1f um away" \
        [llength $iterms] [$net getName] $time $target $distance]
    return $net
}

# clock gate
# The gate gets a buffer of its own beside it, so that its branch can be set in finer steps than
# the tree's levels. The branch is measured from that buffer once it hangs anywhere, and the buffer
# is then moved to the net that brings the gated registers nearest the others.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
timing_update
set core_mean [register_mean core_clk]
set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach gate $gates {
    lassign [$gate getLocation] x y
    set buffer [odb::dbInst_create $block $gate_master gate_clkbuf_[lsearch $gates $gate]]
    set net [odb::dbNet_create $block gate_clk_[lsearch $gates $gate]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $buffer setLocation [expr {$x - [$gate_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set input [$buffer findITerm A]
    hang [list $input] $location [expr {[dict get $core_mean ss] / 2}]
    timing_update
    set branch [expr {[dict get [register_mean ctl_clk] ss] - [dict get [arrival [$buffer getName]/A] ss]}]
    $input disconnect
    hang [list $input] $location [expr {[dict get $core_mean ss] - $branch}]
}

# macro clocks
# Each macro clock pin takes 25 fF, which the port's ICGx1 cannot drive within the slew limit, so
# a BUFx12f after the gate drives the pin, and both stand beside the pin. The gates of the two
# macros of a pin channel share a buffer in the channel, and the channels west and east of the
# clock pin share a trunk buffer beside it. Long clock wires on this row break the slew limit, so
# each net stays within one channel or one half of the row. The trunks hang on the tree early
# enough that the macro pins are clocked about 90 ps ahead of their registers at ss, which gives
# the macro's hold and the read path their margin. The lead is measured to the drivers' outputs,
# so the gates' delay moves the trunks earlier.
set macro_lead 90.0
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set channel_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_reach 65.0
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set clock_x [expr {double([$pin_box xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clk} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# macros by pin channel
set edges {}
foreach inst $macros {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend edges [list $inst [expr {double($edge) / $dbu}]]
}
set channels {}
set channel {}
foreach item [lsort -real -index 1 $edges] {
    if {[llength $channel] && [lindex $item 1] - [lindex $channel end 1] > 14.5} {
        lappend channels $channel
        set channel {}
    }
    lappend channel $item
}
lappend channels $channel

set sides {west {} east {}}
set index 0
set channel_index 0
foreach channel $channels {
    set channel_x 0.0
    foreach item $channel { set channel_x [expr {$channel_x + [lindex $item 1] / [llength $channel]}] }
    set channel_buffer [clock_buffer $channel_master macro_channel_clkbuf_$channel_index \
        $channel_x [expr {$core_bottom + 1.0}]]
    incr channel_index
    foreach item $channel {
        lassign $item inst edge
        set driver_width [expr {double([$driver_master getWidth]) / $dbu}]
        dict for {gate_name port} $port_gates {
            lassign $port gate_inst pin
            if {[$gate_inst getName] ne [$inst getName]} continue
            set gate [$block findInst $gate_name]
            $gate swapMaster $gate_master
            set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
            lassign [[$inst findITerm $pin] getAvgXY] ok pin_x pin_y
            set y [expr {double($pin_y) / $dbu}]
            if {[$inst getOrient] eq "MY"} {
                set x [expr {$edge + 2.2}]
                set gate_x [expr {$x + $driver_width}]
            } else {
                set x [expr {$edge - 2.2 - $driver_width}]
                set gate_x [expr {$x - $gate_width}]
            }
            set buffer [clock_buffer $driver_master macro_clkbuf_$index $x $y]
            set gate_net [[$gate findITerm GCLK] getNet]
            $gate_net setSigType CLOCK
            [$inst findITerm $pin] disconnect
            [$inst findITerm $pin] connect [[$buffer findITerm Y] getNet]
            [$buffer findITerm A] connect $gate_net
            [$gate findITerm CLK] connect [[$channel_buffer findITerm Y] getNet]
            $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($y * $dbu)}]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    dict lappend sides [expr {$channel_x < $clock_x ? "west" : "east"}] $channel_buffer
}

timing_update
set core_mean [dict get [register_mean core_clk] ss]
dict for {side buffers} $sides {
    if {![llength $buffers]} continue
    set x [expr {$clock_x + ($side eq "west" ? -4.0 : 4.0)}]
    set y [expr {$core_bottom + 1.0}]
    set trunk [clock_buffer $trunk_master macro_trunk_clkbuf_$side $x $y]

    # repeater for the far channels
    # One trunk net along 79 um of the row gave 77 ps of transition at its far channel buffers on
    # the tree step's estimates. Where a side's channels reach further than the limit, those beyond
    # half its reach hang on a repeater beside the nearest of them.
    set reach 0.0
    foreach buffer $buffers {
        set reach [expr {max($reach, abs(double([lindex [$buffer getLocation] 0]) / $dbu - $x))}]
    }
    set near {}
    set far {}
    foreach buffer $buffers {
        set distance [expr {abs(double([lindex [$buffer getLocation] 0]) / $dbu - $x)}]
        if {$reach > $trunk_reach && $distance > $reach / 2} {
            lappend far [list $buffer $distance]
        } else {
            lappend near $buffer
        }
    }
    foreach buffer $near { [$buffer findITerm A] connect [[$trunk findITerm Y] getNet] }
    if {[llength $far]} {
        set first [lindex [lsort -real -index 1 $far] 0 0]
        set repeater_x [expr {double([lindex [$first getLocation] 0]) / $dbu + ($side eq "west" ? 3.0 : -3.0)}]
        set repeater [clock_buffer $trunk_master macro_repeater_clkbuf_$side $repeater_x $y]
        [$repeater findITerm A] connect [[$trunk findITerm Y] getNet]
        foreach item $far { [[lindex $item 0] findITerm A] connect [[$repeater findITerm Y] getNet] }
        puts [format "cts: %s trunk reaches %.1f um, %d channels on a repeater at %.1f um" \
            $side $reach [llength $far] $repeater_x]
    }
    set input [$trunk findITerm A]
    hang [list $input] [list $x $y] [expr {$core_mean / 2}]
    timing_update
    set latest 0.0
    foreach inst $macros {
        set net [[$inst findITerm rclk] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        set times [arrival $driver/Y]
        if {[dict exists $times ss]} { set latest [expr {max($latest, [dict get $times ss])}] }
    }
    set delay [expr {$latest - [dict get [arrival [$trunk getName]/A] ss]}]
    $input disconnect
    set target [expr {$core_mean - $macro_lead - $delay}]
    hang [list $input] [list $x $y] $target [expr {$target + 5.0}]
}
global_connect
detailed_placement

# registers behind the data inputs of an instance, through at most six cells
proc launch_registers {name} {
    set block [ord::get_db_block]
    set found {}
    set front {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {rclk wclk}} { lappend front $iterm }
    }
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[string match SDF* [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]/CLK
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next $input }
                }
            }
        }
        set front $next
    }
    return $found
}

# macro lead at each corner
# The lead is the earliest arrival among the registers that drive a macro's inputs, less the
# later of its two clock pins.
proc macro_leads {macros} {
    set leads {}
    foreach inst $macros {
        set name [$inst getName]
        set launch [launch_registers $name]
        set clock_times [list [arrival $name/rclk] [arrival $name/wclk]]
        set corners {}
        foreach corner {ss ff} {
            set macro_time [tcl::mathfunc::max [dict get [lindex $clock_times 0] $corner] [dict get [lindex $clock_times 1] $corner]]
            set earliest 1e9
            foreach pin $launch {
                set times [arrival $pin]
                if {[dict exists $times $corner]} { set earliest [expr {min($earliest, [dict get $times $corner])}] }
            }
            dict set corners $corner [list [expr {$earliest - $macro_time}] $macro_time $earliest [llength $launch]]
        }
        dict set leads $name $corners
    }
    return $leads
}

# constraints after the tree
# The SDC is read again now that the tree exists, so that its port budgets count from the
# registers' mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# tree figures
proc clock_report {file macros} {
    set report [open $file w]
    puts $report "# generated by flow/cts.tcl: clock arrival in ps at each corner"
    foreach clock {core_clk ctl_clk} {
        set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
        foreach corner {ss ff} {
            set times {}
            dict for {pin corners} $all { lappend times [expr {[dict get $corners $corner] * 1e12}] }
            set times [lsort -real $times]
            puts $report [format "latency %s %s registers %d min %.1f mean %.1f max %.1f spread %.1f" $clock $corner \
                [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    foreach {name corners} [macro_leads $macros] {
        foreach corner {ss ff} {
            lassign [dict get $corners $corner] lead macro_time earliest count
            puts $report [format "lead %s %s %.1f macro %.1f registers %.1f (%d)" $name $corner $lead $macro_time $earliest $count]
        }
    }
    set worst 0.0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {![llength $pin]} continue
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts $report [format "slew worst %.1f at %s" $worst $worst_pin]
    close $report
}
clock_report $reports/cts_clock.txt $macros
report_clock_skew -digits 1 > $reports/cts_skew.txt
if {[info exists ::env(CTS_STOP)]} { write_db $build/6_1_tree.odb; exit }

# repair towards the later limits
# Data nets are repaired to 90 ps of the 120 ps limit, so that the later tightening to 90 ps finds
# little to do. Hold is repaired to 10 ps over the 5 ps uncertainty, which covers the routed shift
# of the repaired endpoint classes (specification, section Hold margins). scan_en is freed for the
# electrical repair only, since repair leaves nets under case analysis alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# Hold repair alone may use the HB4xp67 delay cell, which the platform bars with the other xp
# cells. It gives 28 ps at FF in 1.4 times the area of a BUFx2, which gives 11 ps, and the header
# inputs need 25 to 40 ps each.
unset_dont_use HB4xp67_ASAP7_75t_L
repair_timing -hold -setup_margin 5 -hold_margin 10 -verbose
set_dont_use HB4xp67_ASAP7_75t_L
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# timing after repair
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 10 -corner ss -digits 1 \
    -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.txt
clock_report $reports/cts_clock.txt $macros
report_clock_skew -digits 1 > $reports/cts_skew.txt

# margin left for the later limits
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
set eco_hold [sta::endpoint_violation_count min]
set eco_slew [sta::max_slew_violation_count]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 120 [current_design]

# area, hold buffers and vt mix
set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
}
set report [open $reports/cts_area.txt w]
puts $report [format "cells %d cell_area_um2 %.1f" $cells $cell_area]
puts $report [format "hold_buffers %d hold_area_um2 %.1f hold_area_pct %.2f" $holds $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $report [format "slvt %d slvt_pct %.1f" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report "eco_hold_endpoints $eco_hold eco_slew_pins $eco_slew"
close $report

write_db $build/6_cts.odb
