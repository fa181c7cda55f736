set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set work $::env(ECO_WORK)
set_thread_count $::env(FLOW_THREADS)

# Routes the nets that an edit left without wires, and keeps the other wires. On the routed
# database the detailed router rebuilds every routed net's connections to its pins, and stopped
# with DRT-1231 where a frozen wire ends on the M2 bar of an SDFH scan pin in a routing window
# that holds none of the pin's access points. It also moves neighbouring wires. In a session of
# its own, every routed net is therefore a special net with the same shapes, which the router
# treats as fixed, and the new wires are copied back into the edit database. In that session the
# router does not check corner-to-corner spacing between its wires and special wiring, so the
# route step tightens M2 and M3 spacing, and every pass ends with a check of the merged database
# (eco/route_nets.sh).

switch $::env(ECO_STEP) {
    list {
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set file [open $work/nets.txt w]
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getSigType] eq "CLOCK"} {
                error "route_nets: clock net [$net getName] has no wires"
            }
            puts $file [$net getName]
            incr count
        }
        close $file
        puts "route_nets: $count nets to route"
        write_def $work/base.def
        write_guides $work/guides.txt
    }
    route {
        # The router does not check corner-to-corner spacing against special wiring (20 nm on M2
        # and M3 for shapes that lie wholly diagonal to each other). In this session only, the
        # technology's minimum spacing on M2 and M3 becomes a table with 29 nm where the shapes
        # have no parallel run, which is more than the diagonal of 20 by 20 nm, so that any
        # such pair is a spacing violation that the router sees, also against held wiring.
        # Shapes that run in parallel keep 18 nm.
        set file [open $platform/lef/asap7_tech_1x_201209.lef]
        set tech [read $file]
        close $file
        set rule " SPACING 0.018 ; # Min Spacing"
        set table " SPACINGTABLE\n PARALLELRUNLENGTH 0.0 0.001\n WIDTH 0.0 0.029 0.018 ;"
        if {([string length $tech] - [string length [string map [list $rule ""] $tech]]) / [string length $rule] != 2} {
            error "route_nets: the technology LEF has not two M2 and M3 spacing lines to replace"
        }
        set file [open $work/route_tech.lef w]
        puts -nonewline $file [string map [list $rule $table] $tech]
        close $file
        read_lef $work/route_tech.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_def $work/held.def
        set_routing_layers -signal M2-M7 -clock M2-M7

        # guides of the edit session's global route, which saw the frozen wires
        read_guides $work/held_guides.txt
        detailed_route -output_drc $work/drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ITERATIONS)
        write_def $work/routed.def
    }
    check {
        # design rule check of the merged database, in which every net is regular wiring again
        # The check works in windows of seven global-route cells and reports false line ends and
        # corners where a window cuts a wire: on 2 um cells, the frozen database showed 20 markers
        # in an 80 x 25 um area, against 153 on the routing cells of 0.57 um.
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set grid [$block getGCellGrid]
        set die [$block getDieArea]
        set step 2000
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
        drt::check_drc -output_file $work/check.rpt -marker_name route_nets
    }
    rip {
        # Each marker between a routed net and a held or supply net is mended in the next pass:
        # where it touches an added cell of the routed net, that cell moves a row, so that its
        # pins lie under other tracks. Elsewhere a short or a cut-layer marker with a held signal
        # net has that net routed too. On M2 and M3 the routing session's spacing covers the
        # other markers, so routing the routed net again suffices; above M3 the marker's box
        # becomes a keep-out shape on the held or supply net (ECO_PATCHES). Keep-out shapes on M2
        # had left the router with shorts and line-end markers against them that it could not
        # mend. The routed nets of the markers (ECO_NETS) and the nets on moved cells then lose
        # their wires.
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        proc read_names {path} {
            set file [open $path]
            set names [split [string trim [read $file]] \n]
            close $file
            return $names
        }
        set movable [dict create]
        foreach path $::env(ECO_MOVABLE) {
            foreach name [read_names $path] {
                dict set movable $name 1
            }
        }
        set names [read_names $::env(ECO_NETS)]
        set move {}
        set released 0
        set patched 0
        set patches [open $::env(ECO_PATCHES) a]
        foreach line [read_names $::env(ECO_PAIRS)] {
            if {$line eq ""} continue
            lassign [split $line " "] routed held use kind layer x1 y1 x2 y2
            set found ""
            foreach iterm [[$block findNet $routed] getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[dict exists $movable [$inst getName]] && [$box xMin] <= $x2 && $x1 <= [$box xMax]
                    && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
                    set found $inst
                    break
                }
            }
            if {$found ne ""} {
                if {[lsearch -exact $move $found] < 0} { lappend move $found }
            } elseif {$use eq "signal" && ($kind eq "Short" || ![string match M* $layer])} {
                lappend names $held
                incr released
            } elseif {[string match M* $layer] && ![regexp {^M[23]$} $layer]} {
                puts $patches "$held $layer $x1 $y1 $x2 $y2"
                incr patched
            }
        }
        close $patches
        if {[llength $move]} {
            # The placer would put a cell back on its own free sites, so each cell goes to the
            # nearest free sites of a row above or below, on the site grid and in the row's
            # orientation.
            remove_fillers
            set rows {}
            set heights {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
                lappend heights [$box dy]
            }
            set heights [lsort -unique $heights]
            if {[llength $heights] != 1} { error "route_nets: rows of several heights" }
            set height [lindex $heights 0]
            set y0 [lindex [lsort -integer -index 0 $rows] 0 0]
            set used [dict create]
            foreach inst [$block getInsts] {
                if {[lsearch -exact $move $inst] >= 0} continue
                set box [$inst getBBox]
                for {set y [expr {$y0 + max(0, ([$box yMin] - $y0) / $height) * $height}]} \
                    {$y < [$box yMax]} {incr y $height} {
                    if {$y + $height > [$box yMin]} { dict lappend used $y [list [$box xMin] [$box xMax]] }
                }
            }
            foreach inst $move {
                lassign [$inst getLocation] x y
                set width [[$inst getMaster] getWidth]
                set best {}
                foreach dy [list $height -$height [expr {2 * $height}] [expr {-2 * $height}]] {
                    set row_y [expr {$y + $dy}]
                    set spans {}
                    if {[dict exists $used $row_y]} { set spans [lsort -integer -index 0 [dict get $used $row_y]] }
                    foreach row $rows {
                        lassign $row ry orient row_x1 row_x2 site
                        if {$ry != $row_y} continue
                        set left $row_x1
                        foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
                            lassign $span x1 x2
                            set x1 [expr {min($x1, $row_x2)}]
                            if {$x1 - $left >= $width} {
                                set want [expr {min(max($x, $left), $x1 - $width)}]
                                set grid [expr {$row_x1 + (($want - $row_x1) / $site) * $site}]
                                if {$grid < $left} { incr grid $site }
                                if {$grid + $width <= $x1} {
                                    set cost [expr {abs($grid - $x) + abs($dy)}]
                                    if {$best eq "" || $cost < [lindex $best 0]} {
                                        set best [list $cost $grid $row_y $orient]
                                    }
                                }
                            }
                            set left [expr {max($left, $x2)}]
                            if {$left >= $row_x2} break
                        }
                    }
                }
                if {$best eq ""} { error "route_nets: no free sites for [$inst getName] near its row" }
                lassign $best cost new_x new_y orient
                $inst setOrient $orient
                $inst setLocation $new_x $new_y
                dict lappend used $new_y [list $new_x [expr {$new_x + $width}]]
                puts "route_nets: [$inst getName] moved from $x $y to $new_x $new_y"
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    lappend names [$net getName]
                }
            }
            check_placement
            set fillers {}
            foreach flavour {L SL} {
                foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
                    lappend fillers ${cell}_ASAP7_75t_$flavour
                }
            }
            filler_placement $fillers
            check_placement
            global_connect
        }
        set count 0
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route_nets: net $name not found" }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                error "route_nets: net $name is a supply or clock net"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "route_nets: [llength $move] added cells moved a row, $released held nets released, $patched keep-out boxes, wires of $count nets removed"
        write_db $::env(ECO_OUT)
    }
    merge {
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set tech [[ord::get_db] getTech]
        set file [open $work/routed_nets.def]
        set text [read $file]
        close $file

        # one entry a net, wiring as write_def gives it
        set count 0
        set released 0
        foreach entry [split [string map {";\n" "\x01"} $text] "\x01"] {
            if {![regexp {^\s*- (\S+)} $entry -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route_nets: net $name not found" }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr released
            }
            set routing [string first "+ ROUTED" $entry]
            if {$routing < 0} { error "route_nets: net $name was not routed" }
            set wiring [string range $entry [expr {$routing + 8}] end]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            foreach statement [split [string map {" NEW " "\x02" "\nNEW " "\x02"} [regsub -all {\s+} $wiring " "]] "\x02"] {
                set tokens [string map {( " ( " ) " ) "} $statement]
                set tokens [lsearch -all -inline -not -exact $tokens TAPER]
                set layer [$tech findLayer [lindex $tokens 0]]
                $encoder newPath $layer ROUTED
                set index 1
                set previous {}
                while {$index < [llength $tokens]} {
                    set token [lindex $tokens $index]
                    if {$token eq "("} {
                        set close [lsearch -start $index -exact $tokens ")"]
                        set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                        set index [expr {$close + 1}]
                        set x [lindex $point 0]
                        set y [lindex $point 1]
                        if {$x eq "*"} { set x [lindex $previous 0] }
                        if {$y eq "*"} { set y [lindex $previous 1] }
                        set previous [list $x $y]
                        if {[llength $point] > 2} {
                            $encoder addPoint $x $y [lindex $point 2]
                        } else {
                            $encoder addPoint $x $y
                        }
                    } elseif {$token eq "RECT"} {
                        set close [lsearch -start $index -exact $tokens ")"]
                        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$close - 1}]]
                        set index [expr {$close + 1}]
                    } else {
                        set via [$tech findVia $token]
                        if {$via eq "NULL"} { error "route_nets: net $name uses an unknown via $token" }
                        $encoder addTechVia $via
                        incr index
                    }
                }
            }
            $encoder end
            incr count
        }
        puts "route_nets: wires of $count nets copied, $released of them replace frozen wires"
        check_antennas
        global_connect
        write_db $::env(ECO_OUT)

        # router's markers
        set violations 0
        if {[file exists $work/drc.rpt]} {
            set drc [open $work/drc.rpt]
            foreach line [split [read $drc] \n] {
                if {[string match "violation type*" $line]} { incr violations }
            }
            close $drc
        }
        set report [open $build/reports/[file tail [file dirname $work]]_[file tail $work].txt w]
        puts $report "nets_routed $count"
        puts $report "nets_replaced $released"
        puts $report "drc_violations $violations"
        close $report
    }
}
