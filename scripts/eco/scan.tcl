# ECO scan swap, chain stitching and clock of the new flops

source [file join [file dirname [info script]] eco_setup.tcl]
set start [clock seconds]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Connect a pin to a net that repairs must leave alone, and keep it so
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Trace a clock pin back to its port; a clock gate on the way gives "gated"
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Top flops of each chain, counted back from scan_out
proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set count 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {![is_scan_flop $inst]} {
        break
      }
      incr count
      set net [[$inst findITerm SI] getNet]
    }
    lappend lengths $count
  }
  return $lengths
}

set lengths_before [chain_lengths]

# Swap each new flop to its scan twin in place
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_enable_leaves $inst
  }
}
set new_flops {}
foreach name $added_cells {
  set inst [eco_inst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  # Take scan_en from the nearest leaf of its tree
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $scan_enable_leaves {list [distance $leaf $flop] $leaf}]] 0 1]
  set scan_enable [[$nearest findITerm Y] getNet]
  connect_kept [$flop findITerm SE] $scan_enable
  touch_net $scan_enable
  lappend new_flops $flop
}
puts "ECO scan: [llength $new_flops] new flops swapped to SDFH"

# Clock each new flop from the nearest leaf net that clocks u_registers flops on clk
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {[string match u_registers.* [$inst getName]] && [is_scan_flop $inst] && [lsearch -exact $new_flops $inst] < 0} {
    set clock [$inst findITerm CLK]
    if {[clock_source $clock] eq "clk"} {
      dict lappend leaf_sinks [[$clock getNet] getName] $inst
    }
  }
}
foreach flop $new_flops {
  set best {}
  dict for {net sinks} $leaf_sinks {
    foreach sink $sinks {
      set gap [distance $sink $flop]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  set leaf [$block findNet [lindex $best 1]]
  set clock [$flop findITerm CLK]
  touch_net [$clock getNet]
  $clock disconnect
  connect_kept $clock $leaf
  touch_net $leaf
  puts [format "ECO clock: %s on %s, %.1f um from its nearest sink" [$flop getName] [$leaf getName] [ord::dbu_to_microns [lindex $best 0]]]
}

# Insert each new flop between the two neighbouring chain flops that it lengthens least
# Only the clk chains take new flops, and an SDFH passes its data inverted, so the
# inversion of every later bit of the chain flips, as it does at each flop.
# Synchronizer stages keep their neighbours, so that their crossings stay as stitched.
proc chain_pairs {} {
  set pairs {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst] || [clock_source [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_scan_flop [$driver getInst]] && [[$driver getMTerm] getName] eq "QN"} {
      lappend pairs [list [$driver getInst] $inst]
    }
  }
  return $pairs
}
foreach flop $new_flops {
  set best {}
  foreach pair [chain_pairs] {
    lassign $pair previous next
    if {$previous eq $flop || $next eq $flop || [regexp {sync|stage} "[$previous getName] [$next getName]"]} {
      continue
    }
    set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $previous $next]
    }
  }
  lassign $best cost previous next
  set shift_net [[$previous findITerm QN] getNet]
  set next_in [$next findITerm SI]
  $next_in disconnect
  connect_kept [$flop findITerm SI] $shift_net
  connect_kept $next_in [[$flop findITerm QN] getNet]
  touch_net $shift_net
  touch_inst $flop
  puts [format "ECO scan: %s between %s and %s, chain %.1f um longer" [$flop getName] [$previous getName] [$next getName] \
    [ord::dbu_to_microns $cost]]
}
puts "ECO scan: chains of $lengths_before top flops before, [chain_lengths] after"

# Legalize the scan flops, which are wider than the plain ones
legalize_only $added_cells
estimate_parasitics -placement
report_corners scan

# Repair the new logic on placement estimates before it is routed
set repair_cells [repair_new_logic $added_cells $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
lappend repair_cells {*}[pad_scan_inputs $added_cells $::env(HOLD_MARGIN)]
write_list $out_dir/repair_cells.txt $repair_cells
legalize_only [concat $added_cells $repair_cells]
check_placement
estimate_parasitics -placement
report_corners repaired
check_places
write_db $out_dir/scan.odb
save_touched
puts "ECO scan: run time [expr {[clock seconds] - $start}] s"
