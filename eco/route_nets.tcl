set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set work $::env(ECO_WORK)
set_thread_count $::env(FLOW_THREADS)

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# changed cells of the edit sessions' files ("name added|resized|moved" a line), added wins
proc read_changed {paths} {
    set changed [dict create]
    foreach path $paths {
        foreach line [read_names $path] {
            if {$line eq ""} continue
            lassign $line name kind
            if {![dict exists $changed $name] || $kind eq "added"} { dict set changed $name $kind }
        }
    }
    return $changed
}

# Moves each cell to the nearest free sites, on the site grid and in the row's orientation, in
# the rows at the given offsets (in rows), where it overlaps none of the boxes to avoid, which
# count as used sites. The placer would put a cell back on its own free sites, so it is not used
# here. Fill must be removed first. Returns the names of the nets on the moved cells.
proc move_cells {block cells offsets avoid} {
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
    set boxes $avoid
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set y [expr {$y0 + max(0, ($y1 - $y0) / $height) * $height}]} {$y < $y2} {incr y $height} {
            if {$y + $height > $y1} { dict lappend used $y [list $x1 $x2] }
        }
    }
    set names {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach offset $offsets {
            set dy [expr {$offset * $height}]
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
    return $names
}

proc fill_again {} {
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

proc clear_wires {block names} {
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
    return $count
}

# Routes the nets that an edit left without wires, and keeps the other wires. In a session of
# its own, every other routed net keeps its wires as FIXED wiring, which the router does not rip
# up and against which it checks every rule, and the new wires are copied back into the edit
# database. Held as special wiring instead, the other nets were not checked for corner-to-corner
# spacing, and as ROUTED wiring they were rebuilt in every routing window. The router still
# rebuilds a net's connections to its pins, and stops with DRT-1231 where a frozen wire ends on
# the M2 bar of an SDFH scan pin at the edge of a routing window, away from the pin's access
# points, so such nets are routed again too.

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

        # boxes of the changed cells, whose frozen neighbours over them are released
        set file [open $work/cells.txt w]
        if {[info exists ::env(ECO_CHANGED)]} {
            dict for {name kind} [read_changed $::env(ECO_CHANGED)] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { error "route_nets: changed cell $name not found" }
                set box [$inst getBBox]
                puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
            }
        }
        close $file

        # scan pins of SDFH flops with their M2 bars and access points, for the release of wire
        # ends that stop the router (DRT-1231), and the width of its routing windows, which
        # are seven global-route cells
        set file [open $work/pins.txt w]
        set columns [[$block getGCellGrid] getGridX]
        puts $file "window [expr {7 * ([lindex $columns 1] - [lindex $columns 0])}]"
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match SDFH* [$master getName]]} continue
            lassign [$inst getLocation] x y
            set height [$master getHeight]
            set orient [$inst getOrient]
            if {$orient ni {R0 MX}} { error "route_nets: [$inst getName] is placed $orient" }
            foreach pin {SE SI} {
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set points {}
                foreach point [$iterm getPrefAccessPoints] {
                    lappend points [join [$point getPoint] ,]
                }
                set bars {}
                foreach mpin [[$master findMTerm $pin] getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] ne "M2"} continue
                        if {$orient eq "R0"} {
                            set y1 [expr {$y + [$box yMin]}]
                            set y2 [expr {$y + [$box yMax]}]
                        } else {
                            set y1 [expr {$y + $height - [$box yMax]}]
                            set y2 [expr {$y + $height - [$box yMin]}]
                        }
                        lappend bars [join [list [expr {$x + [$box xMin]}] $y1 [expr {$x + [$box xMax]}] $y2] ,]
                    }
                }
                puts $file "[$inst getName] $pin [$net getName] $x $y [join $points {;}] [join $bars {;}]"
            }
        }
        close $file
        write_def $work/base.def
        write_guides $work/guides.txt
    }
    place {
        # Added cells under clock wires move to the nearest free sites clear of them, since a
        # clock net is never routed again and its wires would cover their pins.
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set clock {}
        foreach line [read_names $::env(ECO_CLOCK)] {
            if {$line ne ""} { lappend clock $line }
        }
        set move {}
        dict for {name kind} [read_changed $::env(ECO_CHANGED)] {
            if {$kind ne "added"} continue
            set box [[$block findInst $name] getBBox]
            foreach shape $clock {
                lassign $shape x1 y1 x2 y2
                if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
                    lappend move [$block findInst $name]
                    break
                }
            }
        }
        set names {}
        if {[llength $move]} {
            remove_fillers
            set names [move_cells $block $move {0 1 -1 2 -2 3 -3} $clock]
            fill_again
        }
        puts "route_nets: [llength $move] added cells under clock wires moved, wires of [clear_wires $block $names] nets removed"
        write_db $::env(ECO_OUT)
    }
    route {
        set platform $::env(FLOW_PLATFORM)
        read_lef $platform/lef/asap7_tech_1x_201209.lef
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
        # The routed nets of each marker (ECO_NETS) are routed again in the next pass. Where a
        # marker with a held or supply net touches an added cell of the routed net, that cell
        # moves a row, clear of clock wires, so that its pins lie under other tracks, and the
        # nets on it lose their wires too. Held nets are never released here, so that the nets
        # routed again stay those of the first pass.
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set changed [read_changed $::env(ECO_CHANGED)]
        set names [read_names $::env(ECO_NETS)]
        set move {}
        foreach line [read_names $::env(ECO_PAIRS)] {
            if {$line eq ""} continue
            lassign [split $line " "] routed held use kind layer x1 y1 x2 y2
            set found ""
            foreach iterm [[$block findNet $routed] getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[dict exists $changed [$inst getName]] && [dict get $changed [$inst getName]] eq "added"
                    && [$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
                    set found $inst
                    break
                }
            }
            if {$found ne "" && [lsearch -exact $move $found] < 0} {
                lappend move $found
            }
        }
        if {[llength $move]} {
            set clock {}
            foreach line [read_names $::env(ECO_CLOCK)] {
                if {$line ne ""} { lappend clock $line }
            }
            remove_fillers
            set names [concat $names [move_cells $block $move {1 -1 2 -2} $clock]]
            fill_again
        }
        puts "route_nets: [llength $move] added cells moved a row, wires of [clear_wires $block $names] nets removed"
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
