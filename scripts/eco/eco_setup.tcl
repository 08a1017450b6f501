# Slice ECO session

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
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

proc read_list {path} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {$line ne "" && ![string match #* $line]} {
        lappend names $line
      }
    }
    close $file
  }
  return $names
}

proc write_list {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no cell $name"
  }
  return $inst
}

# Places of the cells at the start of the step
# A step may move only new cells, and stops if any other cell moved.
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
set added_cells {}
if {[info exists ::env(ADDED_CELLS)]} {
  set added_cells [read_list $::env(ADDED_CELLS)]
}
proc check_places {} {
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place && ![string match eco_* $name] && $name ni $::added_cells} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    flow_fail "[llength $moved] released cells moved, first [lrange $moved 0 4]"
  }
  puts "ECO check: no released cell moved"
}

# Nets whose pins the ECO changed, carried from step to step
set touched_nets [read_list [file join [file dirname $::env(DESIGN_DB)] touched_nets.txt]]
proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend ::touched_nets [$net getName]
  }
}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      touch_net [$iterm getNet]
    }
  }
}
proc save_touched {} {
  set ::touched_nets [lsort -unique $::touched_nets]
  write_list [file join $::out_dir touched_nets.txt] $::touched_nets
}

# Legalize the named cells while every other cell stays locked
proc legalize_only {names} {
  set free {}
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before {}
  foreach name $names {
    dict set before $name [[eco_inst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0.0
  foreach name $names {
    lassign [dict get $before $name] x0 y0
    lassign [[eco_inst $name] getLocation] x1 y1
    set moved [expr {max($moved, [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
  }
  puts [format "Legalized %d cells with %d locked, largest move %.2f um" [llength $names] [llength $locked] $moved]
}

proc report_corners {tag} {
  foreach scene {slow fast} {
    puts [format "ECO timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps" $tag $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [total_negative_slack -max -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Repair timing on the new logic alone
# Every other cell and every net that no new cell drives is held by dont_touch for the
# repair, so that released cells keep their sizes, places and wires. Cells and nets
# that the repair adds get the ECO prefix. Returns the names of the added cells.
proc repair_new_logic {names setup_margin hold_margin} {
  set free {}
  foreach name $names {
    dict set free $name 1
  }
  set held_insts {}
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  set nets_before {}
  foreach net [$::block getNets] {
    dict set nets_before [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $free [[$driver getInst] getName]]} {
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  # Lock the held cells too, since the repair shifts neighbours to seat its buffers
  set locked {}
  foreach inst $held_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename eco_[$inst getName]
      lappend added [$inst getName]
      touch_inst $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      $net rename eco_[$net getName]
    }
  }
  puts "ECO repair: [llength $added] cells added on the new logic"
  return $added
}

# Signal nets with two pins or more and no wire
# The repair takes the wires off each net that it changes, even where it then takes
# the change back, so these join every routing of the touched nets.
proc unwired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route the touched nets again, on the slice's layers
# Each net's pins are joined again inside the incremental session, so that the global
# router takes the net as edited in this session, and its old wire is destroyed.
proc route_touched {nets label} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)
  set unwired [unwired_nets]
  puts "ECO route: [llength $unwired] nets without wires"
  global_route -start_incremental
  set count 0
  foreach name [lsort -unique [concat $nets $unwired]] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_kept
    }
    $net setDoNotTouch $kept
    incr count
  }
  global_route -end_incremental -congestion_report_file $::out_dir/congestion_$label.rpt
  puts "ECO route: $count nets routed again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::out_dir/drc_$label.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT)
  set antenna_nets [check_antennas -report_file $::out_dir/antenna_$label.rpt]
  if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::out_dir/drc_$label.rpt
    set antenna_nets [check_antennas -report_file $::out_dir/antenna_$label.rpt]
  }
  puts "ECO route: $antenna_nets antenna nets left"
  set unwired [unwired_nets]
  if {[llength $unwired] > 0} {
    flow_fail "[llength $unwired] nets have no wires after routing, first [lrange $unwired 0 4]"
  }
}

# Pad the scan inputs of the new flops that miss the hold margin
# Their shift data comes on a released flop's output net, which the repair holds, so a
# buffer goes in front of the pin alone. Returns the names of the added buffers.
proc pad_scan_inputs {names hold_margin} {
  set added {}
  foreach name $names {
    if {![string match SDFH* [[[eco_inst $name] getMaster] getName]]} {
      continue
    }
    for {set round 0} {$round < 3} {incr round} {
      set pin [sta::find_pin "$name/SI"]
      set slack [get_property $pin slack_min]
      if {$slack >= $hold_margin} {
        break
      }
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
      set buffer_name [get_full_name $buffer]
      lappend added $buffer_name
      touch_inst [eco_inst $buffer_name]
      puts [format "ECO hold: %s/SI at %.1f ps, padded by %s" $name $slack $buffer_name]
    }
  }
  return $added
}
