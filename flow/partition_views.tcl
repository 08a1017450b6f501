# Partition abstract views

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Tell a routed database from a placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$::env(VIEW) eq "lef"} {

  # Block every layer that the partition uses, so that the top crosses it on M7
  write_abstract_lef -bloat_occupied_layers $out_dir/sxm_lane_group.lef

} else {

  # Drop the driving cells from the constraints
  # They name a cell of one library, and the model would count that cell into every arc.
  set source [open $::env(SDC_FILE)]
  set view_sdc $out_dir/sxm_lane_group_$corner.sdc
  set sink [open $view_sdc w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $sink $line
    }
  }
  close $source
  close $sink

  # Time a routed partition on its tree and its extracted wires
  # The port budgets then count from the registers' mean clock arrival, as at sign-off.
  if {$routed} {
    set ::clock_tree_built 1
  }
  read_sdc $view_sdc
  source $platform_dir/setRC.tcl
  run_hooks views
  if {$routed} {
    extract_routed_wires $out_dir/sxm_lane_group_$corner.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name sxm_lane_group_$corner \
    -cell_name sxm_lane_group $out_dir/sxm_lane_group_$corner.lib
}
