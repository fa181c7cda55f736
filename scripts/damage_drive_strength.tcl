# a database with every buffer and inverter on a data net cut down to the smallest of its kind,
# as if electrical repair had been undone, for the ECO gap check's own test
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9]+\w*?(_ASAP7_75t_\w+)$} $name -> kind flavour]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set smallest [$db findMaster [expr {$kind eq "BUF" ? "BUFx2" : "INVx1"}]$flavour]
    if {$smallest ne "NULL" && [$smallest getName] ne $name && [$inst swapMaster $smallest]} { incr swapped }
}
if {$swapped == 0} {
    puts "FAIL no buffer or inverter in $::env(CHECK_DB) to damage"
    exit 1
}
puts "damaged: $swapped buffers and inverters cut down"
write_db $::env(DAMAGED_DB)
