# Routing and the final partition

source $::env(FLOW_DIR)/setup.tcl

# Load the fast corner beside the slow one
foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)
set dont_use_list [open $::env(KIT_DONT_USE)]
while {[gets $dont_use_list line] >= 0} {
  set pattern [lindex [split [string trim $line]] 0]
  if {$pattern eq "" || [string match #* $pattern] || [string match SDF* $pattern] || [string match DLL* $pattern]} {
    continue
  }
  set_dont_use [get_lib_cells -quiet $pattern]
}
close $dont_use_list

# Read the layout with port budgets against its tree
# The route stage starts from the tree, the final stage from the routed partition.
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
run_hooks $::env(ROUTE_STAGE)

if {$::env(ROUTE_STAGE) eq "route"} {

  # Route globally
  # The run stops here when overflow remains, before the detailed router spends its
  # time on a placement that cannot route.
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 $::env(LAYER_ADJUSTMENT)
  global_route -congestion_report_file $out_dir/congestion.rpt -verbose

  # Repair on the global routes
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  check_placement

  # Report both corners on the global routes
  estimate_parasitics -global_routing
  puts "Timing at global route:"
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1 -digits 1
  }
  write_db $out_dir/global_route.odb

  # Route in detail
  file delete -force $out_dir/drc.rpt
  detailed_route \
    -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $out_dir/drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)

  # Count what the router left
  set markers 0
  if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $report
  }
  puts "Router violations: $markers"

  # Check antennas, and bridge what is left
  # The kit's LEF has no antenna rules, so this normally finds nothing.
  set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out_dir/drc.rpt
    check_antennas -report_file $out_dir/antenna.rpt
  }

  # Save the routed partition
  write_db $out_dir/route.odb
  write_def $out_dir/route.def

} else {

  # Fill every row
  # Filler cells carry only rails, unlike the decap cells whose M1 shapes could meet
  # pin access wires that are already routed. Each gap takes the implant of its
  # neighbours, so both flavours are offered.
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement

  # Save the final partition
  write_db $out_dir/final.odb
  write_def $out_dir/final.def

  # Write the netlist without fill and taps
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/final.v

  # Report both corners on extracted wires
  extract_routed_wires $out_dir/final.spef
  report_design_area
  foreach scene {slow fast} {
    puts "Timing at $scene:"
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
  run_hooks final_report
}
