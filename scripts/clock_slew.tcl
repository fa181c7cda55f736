source scripts/timing_session.tcl
set limit 60.0

lassign [clock_network] pins nets
if {[dict size $pins] == 0} { stop "no clock network found from the clock sources" }

# every register and macro clock pin must be on the traced network
set outside 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $pins [get_full_name $pin]]} {
        incr outside
        if {$outside <= 5} { puts "clock pin [get_full_name $pin] is not on the traced clock network" }
    }
}
if {$outside > 0} { stop "$outside register clock pins lie off the traced clock network" }

set worst -1.0
set worst_pin ""
set over {}
dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { stop "no slew at $name ($slew)" }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} { lappend over [list $name $slew] }
}

set over [lsort -real -decreasing -index 1 $over]
foreach entry [lrange $over 0 9] {
    puts [format "over %.0f ps: %-70s %6.1f ps" $limit [lindex $entry 0] [lindex $entry 1]]
}
puts [format "clock slew %s %s: %d pins on %d nets, worst %.1f ps at %s, %d over %.0f ps" \
    $corner $mode [dict size $pins] [dict size $nets] $worst $worst_pin [llength $over] $limit]
if {[llength $over] > 0} {
    puts "CLOCK SLEW FAIL: $corner $mode"
    exit 1
}
puts "CLOCK SLEW PASS: $corner $mode"
