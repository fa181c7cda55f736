# a placed database with one macro turned, two header pins swapped and one spare input off its tie,
# for the floorplan check's own test
read_db build/flow/5_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set first [lindex [[$block findBTerm "hdr_data\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "hdr_data\[1\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach box [$first getBoxes] {
  odb::dbBox_create $first [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
  odb::dbBox_destroy $box
}
foreach box [$second getBoxes] {
  odb::dbBox_create $second [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]
  odb::dbBox_destroy $box
}

set spare [$block findInst spare_00_nand2x1_0]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
$spare setDoNotTouch 1

file mkdir build/flow/check
write_db build/flow/check/damaged.odb
