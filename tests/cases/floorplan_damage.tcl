# Damaged partition placement

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Turn the first staging bank so that its pins face away from the corner turn
set bank [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]] 0]
set bank [$block findInst $bank]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
puts "Damage: [$bank getName] turned to R0"

# Swap the pins of lanes 0 and 1
set first [lindex [[$block findBTerm "in_data\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "in_data\[8\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
set layer [$first_box getTechLayer]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect
puts "Damage: in_data\[0\] and in_data\[8\] swapped"

# Cut chain 3 behind its first flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
  }
}
[$flop findITerm QN] disconnect
puts "Damage: chain 3 cut at [$flop getName]"

# Let signals use M7
set_routing_layers -signal M2-M7
puts "Damage: routing layers raised to M7"

write_db $out_dir/damaged.odb
