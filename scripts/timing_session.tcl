# one corner and one mode of a database, with parasitics, for the project's own timing checks
proc stop {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CHECK_DB CHECK_CORNER CHECK_MODE CHECK_PARASITICS} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner [string toupper $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
set sdc constraints/insch_ecmp_$mode.sdc
set parasitics $::env(CHECK_PARASITICS)
if {$corner ni {SS FF TT}} { stop "corner $corner is not SS, FF or TT" }
foreach file [list $::env(CHECK_DB) $sdc] {
    if {![file isfile $file]} { stop "missing $file" }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} { stop "missing parasitics $parasitics" }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(CHECK_DB) holds no block" }

# liberty of the flavours in use, and the macro's typical view at every corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours [dict get {L LVT SL SLVT R RVT} $flavour] 1
    }
}
suppress_message STA 1212
foreach vt [dict keys $flavours] {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $nldm/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_128x64.lib

# parasitics
# An unrouted database can be judged on placement estimates while the back end is written, and
# every report then says so.
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics_note "placement estimate, not extracted"
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /
    set parasitics_note "from $parasitics"
}

# constraints, after the tree
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
# In shift mode, OpenSTA passes no edge through the clock gate while its test enable is held at 1
# on the port, and would leave the control registers untimed. The flow's shift sessions hold the
# scan flops' SE pins at 1 instead, and so does this check.
if {$mode eq "shift"} {
    source flow/shift_case.tcl
    hold_shift_on_flops
}
if {$parasitics eq "placement"} { estimate_parasitics -placement }

# A SPEF from another database leaves pins without parasitics. Only input ports
# without loads and pins on no net, such as the open outputs of spare gates, may stay
# unannotated.
if {$parasitics ne "placement"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated 0
    set open 0
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^\s+(\S+/\S+)$} $line -> pin]} {
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL" && [[$inst findITerm [file tail $pin]] getNet] eq "NULL"} {
                incr open
                continue
            }
            incr unannotated
            if {$unannotated <= 5} { puts "no parasitics at $pin" }
        }
    }
    if {$unannotated > 0} { stop "$unannotated pins have no parasitics in $parasitics" }
    if {$open > 0} { puts "$open pins on no net left out of the parasitics check" }
}
puts "session: $::env(CHECK_DB), $corner, $mode mode, parasitics $parasitics_note"

# clock network: every pin on a net from a clock source through buffers, inverters and gates
proc clock_network {} {
    set pins {}
    set nets {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[$source is_top_level_port]} {
                set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
                lappend queue [sta::find_net [[$bterm getNet] getName]]
            } else {
                lappend queue [get_nets -of_objects $source]
            }
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "" || [dict exists $nets [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            dict set pins [get_full_name $pin] $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|HB|INV|ICG)} [get_property $cell ref_name]]} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict set pins [get_full_name $output] $output
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
    return [list $pins $nets]
}
