# Damaged slice placement

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Shift u_group1 east by two tracks
set partition [$block findInst u_group1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + [ord::microns_to_dbu 1.152]}] $y
$partition setPlacementStatus FIRM
puts "Damage: u_group1 moved 1.152 um east"

# Lift the last pattern macro into a row of its own above the others
set patterns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend patterns [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $patterns] end]]
set top 0
foreach name $patterns {
  set top [expr {max($top, [[[$block findInst $name] getBBox] yMax])}]
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$top + [ord::microns_to_dbu 1.0]}]
$macro setPlacementStatus FIRM
puts "Damage: [$macro getName] lifted into a row of its own"

write_db $out_dir/damaged.odb
