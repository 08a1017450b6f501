# Slice grid without the centre M9 VDD strap

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Remove the M9 VDD strap on the centre line
set center [expr {[[$block getDieArea] dx] / 2}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $center && [$box xMax] >= $center} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Damage: $removed M9 VDD boxes removed on the centre line"

source $::env(FLOW_DIR)/bump_check.tcl
puts "bump check passed"
