# The SLVT twin of an LVT cell has the same footprint and pins, so a swap leaves every wire and
# every placement as it is.
proc slow_nets {limit} {
    set found {}
    foreach net [get_nets *] {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin slew_max] > $limit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Drivers of nets over the limit go to their SLVT twins, in rounds, since a faster driver also
# sharpens the input slew of the next stage. Returns the swapped cells and the nets left over.
proc swap_slow_drivers {limit tag} {
    set db [ord::get_db]
    set swapped {}
    set unfixed {}
    for {set round 1} {$round <= 4} {incr round} {
        set nets [slow_nets $limit]
        set unfixed {}
        set count 0
        foreach net $nets {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                lappend unfixed [get_full_name $net]
                continue
            }
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} {
                lappend unfixed [get_full_name $net]
                continue
            }
            replace_cell $name $twin
            lappend swapped $name
            incr count
            puts "$tag: $name $master to $twin"
        }
        puts "$tag: round $round, [llength $nets] nets over [format %.1f $limit] ps, $count drivers to SLVT"
        if {$count == 0} break
    }
    return [list $swapped $unfixed]
}

# the master without its threshold flavour, which names the footprint
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}
