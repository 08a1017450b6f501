# Slice routing and the final slice

source $::env(FLOW_DIR)/setup.tcl

# Load the fast corner beside the slow one
set partition_lib [file join $::env(PARTITION_VIEWS) sxm_lane_group]
foreach lib [concat $::env(LIBS_FAST) ${partition_lib}_fast.lib] {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}
define_scene slow -liberty [concat $::env(LIBS_SLOW) ${partition_lib}_slow.lib]
define_scene fast -liberty [concat $::env(LIBS_FAST) ${partition_lib}_fast.lib]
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
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
run_hooks $::env(ROUTE_STAGE)

proc report_both_corners {} {
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

proc count_buffers {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Read load, slew and wire delay of a net at its farthest load
proc net_figures {net} {
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  set delay 0.0
  set slew 0.0
  foreach pin $loads {
    set delay [expr {max($delay, [get_property $pin arrival_max] - [get_property $driver arrival_max])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [get_property [get_nets $net] capacitance] $slew $delay]
}

if {$::env(ROUTE_STAGE) eq "route"} {

  # Route the placement globally, congested or not
  # This first route serves to compare the placement's wire estimate with routed
  # wires on the nets that the placement's repeaters drive.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)
  global_route -allow_congestion -congestion_report_file $out_dir/congestion_placed.rpt

  # Compare the placement's wire estimate with the global routes
  # The sample is the 40 longest nets that the placement's slew and length
  # repeaters drive.
  set sample {}
  foreach inst [$block getInsts] {
    if {[regexp {^(load_slew|max_length)} [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      set box [$net getTermBBox]
      lappend sample [list [$net getName] [expr {[$box dx] + [$box dy]}]]
    }
  }
  set sample [lmap entry [lrange [lsort -integer -decreasing -index 1 $sample] 0 39] {lindex $entry 0}]
  estimate_parasitics -placement
  set estimated [lmap net $sample {net_figures $net}]
  estimate_parasitics -global_routing
  set routed [lmap net $sample {net_figures $net}]
  set totals {0.0 0.0 0.0 0.0 0.0 0.0}
  set report [open $out_dir/wire_estimate.tsv w]
  puts $report "net\tplaced_cap_ff\tplaced_slew_ps\tplaced_delay_ps\trouted_cap_ff\trouted_slew_ps\trouted_delay_ps"
  foreach net $sample placed $estimated global $routed {
    set figures [concat $placed $global]
    puts $report [join [concat $net [lmap value $figures {format %.1f $value}]] "\t"]
    set totals [lmap total $totals value $figures {expr {$total + $value}}]
  }
  close $report
  lassign $totals placed_cap placed_slew placed_delay routed_cap routed_slew routed_delay
  puts [format "Wire estimate: global routes over placement on %d long repeater nets, load %.2f, slew %.2f, wire delay %.2f" \
    [llength $sample] [expr {$routed_cap / $placed_cap}] [expr {$routed_slew / $placed_slew}] \
    [expr {$routed_delay / $placed_delay}]]
  puts "Timing at global route, as placed:"
  report_both_corners

  # Route globally again
  # The run stops here when overflow remains, before the detailed router spends its
  # time on a placement that cannot route.
  global_route -congestion_report_file $out_dir/congestion.rpt -verbose

  # Repair on the global routes
  # Setup repair also takes out the placement's repeaters that the routed wires
  # leave without use. Slew and load are not repaired here. On these routes they
  # missed on one net, but repair_design buffered 17,075 nets for length and for the
  # blocks that they cross with 20,757 buffers, and global routing then overflowed by
  # 76,911 tracks.
  set buffers_before [count_buffers]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup
  set stream_inputs [get_ports {stream_in_valid stream_in_data[*]}]
  set_input_delay {*}$::clk_outside -min [expr {-$::env(STREAM_HOLD_EXTRA)}] $stream_inputs
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_input_delay {*}$::clk_outside -min 0 $stream_inputs
  detailed_placement
  global_route -end_incremental
  check_placement
  puts "Buffers: $buffers_before before the repair on global routes, [count_buffers] after"

  estimate_parasitics -global_routing
  puts "Timing at global route, repaired:"
  report_both_corners
  report_design_area
  write_db $out_dir/global_route.odb

  # Route in detail
  detailed_route \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out_dir/drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)

  # Check antennas, and bridge what is left
  set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt
    check_antennas -report_file $out_dir/antenna.rpt
  }

  # Save the routed slice
  write_db $out_dir/route.odb
  write_def $out_dir/route.def

} else {

  # Take the clock cells' flavours from the tuning on the extracted tree
  set swaps [open $::env(CLOCK_SWAPS)]
  set swapped 0
  while {[gets $swaps line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name cell
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL"} {
      flow_fail "clock swap $name to $cell: no such cell or master"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    incr swapped
  }
  close $swaps
  puts "Clock cells swapped: $swapped"

  # Fill every row
  # A gap takes the implant of its neighbours, so both flavours are offered.
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement

  # Save the final slice
  write_db $out_dir/final.odb
  write_def $out_dir/final.def

  # Write the netlist without fill and taps
  # The taps have no Liberty view, so the masters are found by their LEF class.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/final.v

  # Give the power layers above M7 their resistance
  # The platform leaves M8 and M9 without one, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Report both corners on extracted wires
  extract_routed_wires $out_dir/final.spef
  report_design_area
  foreach scene {slow fast} {
    puts "Timing at $scene:"
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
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
