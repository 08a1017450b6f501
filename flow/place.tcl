# Global and detailed placement

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Stop on a constraint that matches nothing
run_hooks read_constraints
with_output_to_variable constraint_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $constraint_messages
foreach line [split $constraint_messages \n] {
  if {[regexp $::unmatched_constraint $line]} {
    flow_fail "a constraint matches nothing: $line"
  }
}
source $platform_dir/setRC.tcl
run_hooks place

# Stop on an illegal macro
# Every macro must be fixed inside the core, on the manufacturing grid, and clear of
# every other macro.
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    flow_fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    flow_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_fail "macro $name overlaps [$other getName]"
    }
  }
}

# Stop on an unconnected supply pin
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Close the reserved columns until the cells are legal
# Placement and legalization spread cells over soft blockages, so each gets a hard
# twin until detailed placement is done.
set reserved {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend reserved [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Place for timing
# Placement leaves the netlist alone: repairs on the half-spread cells of its early
# passes nearly doubled the slice's cell area with repeaters that later steps kept.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Stop on unconstrained ends and constraints that time nothing
# The scan inputs are open until the stitch, so this waits for it.
with_output_to_variable setup_issues {check_setup -verbose}
if {[string trim $setup_issues] ne ""} {
  puts $setup_issues
  flow_fail "the constraints leave paths untimed"
}

# Settle the scan wires
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup
# The repeaters that repair_design strings on long crossing wires are sized for slew.
# This resizes them where paths miss and takes out those that slack can spare.
repair_timing -setup

# Legalize, then repair what legalization cost
# Cells near the corner turn's fence moved up to 25 um and lost 130 ps on the bank
# write paths, which a second setup repair wins back.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach blockage $reserved {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Save the placement
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Report the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
run_hooks place_report
