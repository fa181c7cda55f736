# a database whose clock buffer of largest fanout is cut down to BUFx2, for the clock slew check's own test
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set chosen ""
set fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [llength [$net getITerms]] > $fanout} {
        set chosen $driver
        set fanout [llength [$net getITerms]]
    }
}
if {$chosen eq ""} {
    puts "FAIL no clock buffer in $::env(CHECK_DB) to damage"
    exit 1
}
set original [[$chosen getMaster] getName]
regexp {_ASAP7_75t_\w+$} $original flavour
if {![$chosen swapMaster [$db findMaster BUFx2$flavour]]} {
    puts "FAIL cannot swap [$chosen getName] to BUFx2$flavour"
    exit 1
}
puts "damaged: [$chosen getName] ($original, [expr {$fanout - 1}] loads) is now BUFx2$flavour"
write_db $::env(DAMAGED_DB)
