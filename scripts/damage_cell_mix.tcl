# a database with every LVT cell swapped to SLVT and every buffer named as a hold buffer,
# for the cell mix check's own test
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set renamed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    if {[string match BUF* $name]} {
        $inst rename hold[expr {900000 + $renamed}]
        incr renamed
    }
}
puts "damaged: $swapped cells swapped to SLVT, $renamed buffers renamed"
write_db $::env(DAMAGED_DB)
