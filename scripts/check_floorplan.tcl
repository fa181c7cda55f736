# openroad -exit -no_init scripts/check_floorplan.tcl
# env: CHECK_DB (placed database), CHECK_FLOW_DIR (flow scripts, default flow)
# exits 1 on the first report with a failure, after printing every finding

set db_file $::env(CHECK_DB)
set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "flow"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 2.0) > 0.02} {
  fail "outline: die is $die_width x $die_height um, aspect $aspect, not 2:1"
} else {
  pass "outline: die $die_width x $die_height um, aspect [format %.3f $aspect]"
}

# utilization of cells, taps and macros over the core
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "SDF*" [$master getName]]} {
    lappend flops $inst
  } elseif {[string match "DFF*" [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set minimum_utilization [expr {[info exists ::env(CHECK_MIN_UTIL)] ? $::env(CHECK_MIN_UTIL) : 47.0}]
set maximum_utilization [expr {[info exists ::env(CHECK_MAX_UTIL)] ? $::env(CHECK_MAX_UTIL) : 70.0}]
if {$utilization < $minimum_utilization || $utilization > $maximum_utilization} {
  fail "utilization: [format %.1f $utilization]% outside $minimum_utilization to $maximum_utilization%"
} else {
  pass "utilization: [format %.1f $utilization]% of [format %.0f $core_area] um2"
}

# macros: one south row in lookup order, R0 or MY, pin channels
set order {label_ram0 label_ram1 label_ram2 label_ram3 group_ram path_ram0 path_ram1 bucket_ram0 bucket_ram1 bucket_ram2 bucket_ram3}
if {[llength $macros] != 11} {
  fail "macros: [llength $macros] macros, expected 11"
}
set row {}
foreach inst $macros {
  set name [$inst getName]
  set rank -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[string match "*[lindex $order $index]*" $name]} {
      set rank $index
    }
  }
  set box [$inst getBBox]
  lappend row [list $rank [$box xMin] $inst]
  set orient [$inst getOrient]
  if {$orient ne "R0" && $orient ne "MY"} {
    fail "macros: $name is $orient, only R0 or MY keep the pins vertical"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  set top [expr {double([$box yMax] - [$core yMin]) / $dbu}]
  set limit [expr {0.4 * [$core dy] / $dbu}]
  if {$top > $limit} {
    fail "keep-out: $name reaches [format %.1f $top] um, above the south 40% ([format %.1f $limit] um)"
  }
}
set by_x [lsort -integer -index 1 $row]
set ranks {}
foreach entry $by_x {
  lappend ranks [lindex $entry 0]
}
if {$ranks ne [lsort -integer $ranks] || [lsearch $ranks -1] >= 0} {
  fail "macros: west to east order is $ranks, expected label, group, path, bucket"
} else {
  pass "macros: 11 in lookup order west to east"
}

# every pin edge faces a channel of 6 um or more
set channel_min [expr {6.0 * $dbu}]
for {set index 0} {$index < [llength $by_x]} {incr index} {
  set inst [lindex [lindex $by_x $index] 2]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box xMin]
    set neighbour [$core xMin]
    if {$index > 0} {
      set neighbour [[[lindex [lindex $by_x [expr {$index - 1}]] 2] getBBox] xMax]
    }
    set gap [expr {$edge - $neighbour}]
  } else {
    set edge [$box xMax]
    set neighbour [$core xMax]
    if {$index < [llength $by_x] - 1} {
      set neighbour [[[lindex [lindex $by_x [expr {$index + 1}]] 2] getBBox] xMin]
    }
    set gap [expr {$neighbour - $edge}]
  }
  if {$gap < $channel_min} {
    fail "channel: [$inst getName] pins face [format %.2f [expr {double($gap) / $dbu}]] um"
  }
}

# pins: north in the parser's and editor's order, the rest south
set north_order {}
for {set bit 0} {$bit < 1024} {incr bit} {
  lappend north_order "hdr_data\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_order "hdr_tag\[$bit\]"
}
lappend north_order hdr_valid res_valid
for {set bit 0} {$bit < 96} {incr bit} {
  lappend north_order "res_data\[$bit\]"
}
set north_x {}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side south
  if {$y > ([$die yMin] + [$die yMax]) / 2} {
    set side north
  }
  set wanted south
  if {[string match "hdr_*" $name] || [string match "res_*" $name]} {
    set wanted north
    set on_edge [expr {$y >= [$die yMax] - [$box dy]}]
  } else {
    set on_edge [expr {$y <= [$die yMin] + [$box dy]}]
  }
  if {$side ne $wanted || !$on_edge} {
    incr wrong_side
    if {$wrong_side <= 5} {
      fail "pins: $name is not on the $wanted edge"
    }
  }
  if {$wanted eq "north"} {
    dict set north_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set previous -1
set out_of_order 0
foreach name $north_order {
  if {![dict exists $north_x $name]} {
    fail "pins: $name is missing"
    continue
  }
  set x [dict get $north_x $name]
  if {$x <= $previous} {
    incr out_of_order
    if {$out_of_order <= 5} {
      fail "pins: $name stands west of the pin before it"
    }
  }
  set previous $x
}
if {$wrong_side == 0 && $out_of_order == 0} {
  pass "pins: [dict size $north_x] on the north edge in order, the rest on the south edge"
}

# scan chains: 16 from scan_in to scan_out, at most 500 flops, every flop on one
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "HB*" $name]}]
}

# sinks of a net, looking through buffers and inverters
proc net_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend sinks [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# the port that drives a net, looking back through buffers and inverters
proc net_source {net} {
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

if {[llength $plain_flops] > 0} {
  fail "scan: [llength $plain_flops] flops without a scan twin"
}
set enable_fault 0
foreach inst $flops {
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [net_source $se] ne "scan_en"} {
    incr enable_fault
    if {$enable_fault <= 5} {
      fail "scan: [$inst getName] SE is not driven from scan_en"
    }
  }
}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set done 0
  while {!$done} {
    set next ""
    set ends 0
    foreach sink [net_sinks $net] {
      if {[lindex $sink 0] eq "pin" && [lindex $sink 2] eq "SI" && [string match "SDF*" [[[lindex $sink 1] getMaster] getName]]} {
        if {$next ne ""} {
          fail "scan: chain $chain forks at net [$net getName]"
        }
        set next [lindex $sink 1]
      }
      if {[lindex $sink 0] eq "port" && [lindex $sink 1] eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {$next eq ""} {
      if {!$ends} {
        fail "scan: chain $chain ends at net [$net getName] before scan_out\[$chain\]"
      }
      set done 1
    } else {
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL" || $length > 2000} {
        fail "scan: chain $chain breaks after [$next getName]"
        set done 1
      }
    }
  }
  incr on_chain $length
  if {$length > 500} {
    fail "scan: chain $chain has $length flops, more than 500"
  }
  puts "chain $chain: $length flops"
}
if {$on_chain != [llength $flops]} {
  fail "scan: $on_chain flops on chains, [llength $flops] scan flops placed"
} elseif {$enable_fault == 0} {
  pass "scan: $on_chain flops on 16 chains, every SE from scan_en"
}

# spares: every gate free on its own cluster's tie or wholly used, flops tied and clocked
set clusters {}
set spare_cells 0
set free 0
set used 0
set spare_faults 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(\S+)$} [$inst getName] -> cluster kind]} continue
  incr spare_cells
  dict incr clusters $cluster
  set master [[$inst getMaster] getName]
  set tie [$block findNet ${cluster}_tie]
  if {$tie eq "NULL"} {
    fail "spares: $cluster has no tie net"
    incr spare_faults
    continue
  }
  if {[string match TIELO* $master]} continue
  if {[string match SDFH* $master]} {
    if {[[$inst findITerm D] getNet] ne $tie} {
      fail "spares: [$inst getName]/D is not on ${cluster}_tie"
      incr spare_faults
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ([$clock getSigType] ne "CLOCK" && [$clock getName] ne "clk")} {
      fail "spares: [$inst getName]/CLK is not on a clock net"
      incr spare_faults
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    fail "spares: [$inst getName] may be resized or removed"
    incr spare_faults
  }
  set tied 0
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } else {
      incr inputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
        incr tied
        if {$net ne $tie} {
          fail "spares: [$inst getName]/[[$iterm getMTerm] getName] is on another cluster's tie"
          incr spare_faults
        }
      }
    }
  }
  if {$tied == $inputs && $output eq "NULL"} {
    incr free
  } elseif {$tied == 0 && $output ne "NULL"} {
    incr used
  } else {
    fail "spares: [$inst getName] is partly joined, $tied of $inputs inputs tied"
    incr spare_faults
  }
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr placed
}
if {[dict size $clusters] == 0} {
  fail "spares: no spare cluster"
} elseif {$spare_faults == 0} {
  pass [format "spares: %d cells in %d clusters, %.2f%% of %d placed cells, %d gates free and %d used" \
    $spare_cells [dict size $clusters] [expr {100.0 * $spare_cells / $placed}] $placed $free $used]
}

# routing layers in the flow's settings
set layer_settings {}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> layers]} {
      lappend layer_settings $layers
    }
  }
  close $handle
}
if {[llength $layer_settings] == 0} {
  fail "layers: no set_routing_layers -signal in $flow_dir"
}
foreach layers $layer_settings {
  if {![regexp {^M[12]-M7$} $layers]} {
    fail "layers: signal routing on $layers, not up to M7"
  }
}
if {[llength $layer_settings] > 0} {
  pass "layers: signal routing on [lsort -unique $layer_settings]"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
