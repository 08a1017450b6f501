# Damaged floorplans for the placement checks

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Move one bank onto its neighbour
if {$::env(DAMAGE) eq "macro"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  set first [lindex $banks 0]
  set second [lindex $banks 1]
  $first setPlacementStatus PLACED
  $first setLocation {*}[$second getLocation]
  $first setPlacementStatus FIRM
  puts "Damage: [$first getName] moved onto [$second getName]"
}

# Cut the supply of one cell
if {$::env(DAMAGE) eq "supply"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL"} {
        $iterm disconnect
        puts "Damage: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
}

write_db $::env(OUT_DIR)/damaged.odb
