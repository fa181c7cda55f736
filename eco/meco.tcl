# metal revision: the discard route on spare cells of the tapeout revision
set build $::env(FLOW_BUILD)
set work $::env(MECO_WORK)
set trial [expr {[info exists ::env(MECO_TRIAL)] && $::env(MECO_TRIAL)}]
set_thread_count $::env(FLOW_THREADS)

read_db $::env(MECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M2-M7
if {!$trial} { global_route -start_incremental }

proc flop {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "^u_result_output\\.${pattern}\\\$" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "meco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "meco: [$inst getName]/$pin is not connected" }
    return $net
}

# the driver of a net, looking back through buffers
proc source_of {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
}

proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# patch netlist
# Cells and their pin connections as Yosys writes them, with the assigns that join a port to an
# internal net.
set file [open $::env(MECO_PATCH)]
set text [read $file]
close $file
set gates {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    dict set gates $name [list $master $connections]
}
set aliases {}
foreach {match left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+);} $text] {
    dict set aliases [string trim $right] [string trim $left]
}

# patch ports on the base netlist
# not_forward is the D net of assembled[0]. The member link bits are cleared by gates that read
# the same value, and those inputs move to not_send.
set ports {}
set loads {}
set not_forward [pin_net [flop {assembled\[0\]}] D]
dict set ports not_forward $not_forward
for {set bit 0} {$bit < 20} {incr bit} {
    dict set ports "next_hop_n\[$bit\]" [pin_net [flop "next_hop_14\\\[$bit\\\]"] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set ports "reason_n\[$bit\]" [pin_net [flop "reason_14\\\[$bit\\\]"] QN]
    dict lappend loads "reason\[$bit\]" [[flop "assembled\\\[[expr {$bit + 1}]\\\]"] findITerm D]
}
dict lappend loads not_send [[flop {assembled\[0\]}] findITerm D]
set forward_source [source_of $not_forward]
for {set bit 4} {$bit <= 10} {incr bit} {
    set driver ""
    foreach iterm [[pin_net [flop "assembled\\\[$bit\\\]"] D] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "meco: assembled\[$bit\] has no driver" }
    set found 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[source_of [$iterm getNet]] eq $forward_source} {
            dict lappend loads not_send $iterm
            incr found
        }
    }
    if {$found != 1} { error "meco: [$driver getName] has $found inputs on the forward term" }
}

# old nets whose pins change
set touched [list $not_forward]
dict for {port net} $ports { lappend touched $net }
dict for {port iterms} $loads {
    foreach iterm $iterms { lappend touched [$iterm getNet] }
}

# clock wires on M1 and M2, which a used spare's pins must stay clear of
set clock {}
set file [open $::env(MECO_CLOCK)]
foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} { lappend clock $line }
}
close $file
proc under_clock {inst} {
    set box [$inst getBBox]
    foreach shape $::clock {
        lassign $shape x1 y1 x2 y2
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} { return 1 }
    }
    return 0
}

# free spares by master
set free {}
set covered 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDF* $master]} continue
    if {[under_clock $inst]} {
        incr covered
        continue
    }
    dict lappend free $master $inst
}

# net of a patch connection
proc patch_net {name} {
    global ports aliases block
    if {[dict exists $aliases $name]} { set name [dict get $aliases $name] }
    if {[dict exists $ports $name]} { return [dict get $ports $name] }
    set net_name meco_[string map {\\ "" [ _ ] "" . _} [string trim $name _]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set ports $name $net
    }
    return $net
}

# gates in order from the inputs, each at the mean of the pins it joins, on the nearest free
# spare of its master
set order {}
set pending [dict keys $gates]
set known [dict keys $ports]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        lassign [dict get $gates $name] master connections
        set ready 1
        dict for {pin net} $connections {
            if {$pin eq "Y"} continue
            if {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
            if {$net ni $known} { set ready 0 }
        }
        if {$ready} {
            lappend order $name
            lappend known [dict get $connections Y]
            if {[dict exists $aliases [dict get $connections Y]]} { lappend known [dict get $aliases [dict get $connections Y]] }
        } else {
            lappend next $name
        }
    }
    if {[llength $next] == [llength $pending]} { error "meco: patch has a loop or an unknown input" }
    set pending $next
}

# the nearest free spare of a master, or in the trial, which has no spares, a new cell there
proc take_spare {master x y} {
    global trial free block used
    if {$trial} {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] meco_trial_[llength $used]]
        $spare setLocation [expr {round($x)}] [expr {round($y)}]
        $spare setPlacementStatus PLACED
        return $spare
    }
    set best ""
    if {[dict exists $free $master]} {
        foreach spare [dict get $free $master] {
            lassign [$spare getLocation] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
        }
    }
    if {$best eq ""} { error "meco: no free spare $master left" }
    set spare [lindex $best 1]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    return $spare
}

set report [open $work/spares.txt w]
puts $report "# generated by eco/meco.tcl: patch gate, master, spare, its x and y, the gate's place x and y, in um"
set changed [open $work/changed.txt w]
set used {}
set places {}
foreach name $order {
    lassign [dict get $gates $name] master connections
    set points {}
    dict for {pin net} $connections {
        if {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
        if {$pin eq "Y"} {
            if {[dict exists $loads $net]} {
                foreach iterm [dict get $loads $net] { lappend points [location $iterm] }
            }
        } elseif {[dict exists $places $net]} {
            lappend points [dict get $places $net]
        } elseif {[dict exists $ports $net]} {
            foreach iterm [[dict get $ports $net] getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [location $iterm] }
            }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / max(1, [llength $points])}]
    set y [expr {$sum_y / max(1, [llength $points])}]
    set spare [take_spare $master $x $y]

    # the spare leaves its tie
    $spare setDoNotTouch 0
    dict for {pin net} $connections {
        set iterm [$spare findITerm $pin]
        if {$pin ne "Y"} {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend touched $old
                $iterm disconnect
            }
        }
        $iterm connect [patch_net $net]
    }
    $spare setDoNotTouch 1
    lassign [$spare getLocation] spare_x spare_y
    set output [dict get $connections Y]
    if {[dict exists $aliases $output]} { set output [dict get $aliases $output] }
    dict set places $output [list $spare_x $spare_y]
    puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" $name $master [$spare getName] \
        [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    puts $changed "[$spare getName] rewired"
    lappend used $spare
}

# outputs to their loads
# A spare gate of the smallest size drove the eight loads of not_send at 95 ps in the trial, so
# an output with more than four loads is driven through a spare BUFx4 among them.
dict for {port iterms} $loads {
    set net [patch_net $port]
    if {[llength $iterms] > 4} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set buffer [take_spare BUFx4_ASAP7_75t_L $x $y]
        $buffer setDoNotTouch 0
        set old [[$buffer findITerm A] getNet]
        if {$old ne "NULL"} {
            lappend touched $old
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block [$net getName]_buffered]
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1
        lassign [$buffer getLocation] spare_x spare_y
        puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" buffer BUFx4_ASAP7_75t_L [$buffer getName] \
            [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        puts $changed "[$buffer getName] rewired"
        lappend used $buffer
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}
close $report
close $changed

# wires of every net whose pins changed
set cleared 0
set file [open $work/touched.txt w]
foreach net [lsort -unique $touched] {
    puts $file [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
close $file
if {!$trial} { global_route -end_incremental }
puts "meco: [llength $used] patch gates on spares, $covered spares under clock wires left out, wires of $cleared nets removed"
write_db $::env(MECO_OUT)
