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

# Clock each new flop from a free-running clk leaf of the top, chosen by arrival and load
# The plan keeps the top registers within 10 ps (SS) and 20 ps (FF) of the partitions'
# mean clock arrival. leaf_offsets.tcl gives each top leaf's offsets in the released
# slice, flat at each corner. For each new flop, the free-running leaves whose nearest
# released sink lies within clock_reach of the nearest leaf's are tried, nearest first:
# the flop is hung on the leaf, the placement is estimated again, and the change of the
# leaf's arrivals (late at the slow scene, early at the fast one, derated alike before
# and after) is added to the leaf's released offsets; the flop itself and any new flop
# already on the leaf are counted by their arrival against the leaf's latest released
# sink. The nearest leaf that stays within clock_target of each budget takes the flop,
# else the one that comes nearest. The target leaves room for the small change that a
# leaf's load makes to the leaves beside it on the same buffer.
set clock_reach [ord::microns_to_dbu 10.0]
set clock_target 0.7
set clock_budgets {slow 10.0 fast 20.0}

set leaf_offsets {}
foreach corner {slow fast} {
  set table [open [file join $::env(LEAF_OFFSETS) leaf_$corner.tsv]]
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\t([0-9]+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> net sinks low high]} {
      flow_fail "cannot read the leaf offset line '$line'"
    }
    dict set leaf_offsets $corner $net [list $low $high]
  }
  close $table
}

# Take the new flops off the leaf that the patch step gave them
foreach flop $new_flops {
  set clock [$flop findITerm CLK]
  touch_net [$clock getNet]
  $clock disconnect
}

# Released sinks of each free-running leaf of the top
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {[string match u_group* [$inst getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [[$clock getNet] getName]
  if {[dict exists $leaf_offsets slow $net] && [clock_source $clock] eq "clk"} {
    dict lappend leaf_sinks $net $inst
  }
}
puts "ECO clock: [dict size $leaf_sinks] free-running top leaves"

proc clock_pin {inst} {
  return [sta::find_pin "[$inst getName]/CLK"]
}

# Latest late (slow scene) and earliest early (fast scene) arrival over some flops' clocks
proc leaf_arrivals {insts} {
  set late {}
  set early {}
  foreach inst $insts {
    set pin [clock_pin $inst]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$early]]
}

# Worst offset of a leaf against each budget, as a fraction of it
# before: the leaf's arrivals without the flop; flops: the new flops on the leaf
proc leaf_score {net before flops} {
  lassign $before late_high late_low early_high early_low
  lassign [leaf_arrivals [dict get $::leaf_sinks $net]] new_late_high new_late_low new_early_high new_early_low
  set worst 0.0
  set figures {}
  foreach corner {slow fast} shift_high [list [expr {$new_late_high - $late_high}] [expr {$new_early_high - $early_high}]] \
      shift_low [list [expr {$new_late_low - $late_low}] [expr {$new_early_low - $early_low}]] \
      anchor [list $late_high $early_high] property {arrival_max_rise arrival_min_rise} {
    lassign [dict get $::leaf_offsets $corner $net] low high
    set offsets [list [expr {$low + $shift_low}] [expr {$high + $shift_high}]]
    foreach flop $flops {
      lappend offsets [expr {$high + [get_property [clock_pin $flop] $property] - $anchor}]
    }
    set offset [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
    set worst [expr {max($worst, $offset / [dict get $::clock_budgets $corner])}]
    lappend figures [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return [list $worst [join $figures ", "]]
}

set leaf_flops {}
estimate_parasitics -placement
foreach flop $new_flops {
  set gaps {}
  dict for {net sinks} $leaf_sinks {
    lappend gaps [list [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $flop}]] $net]
  }
  set gaps [lsort -integer -index 0 $gaps]
  set nearest [lindex $gaps 0 0]
  set candidates {}
  foreach candidate $gaps {
    if {[lindex $candidate 0] <= $nearest + $clock_reach} {
      lappend candidates $candidate
    }
  }
  set clock [$flop findITerm CLK]
  set chosen {}
  set fallback {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap net
    set leaf [$block findNet $net]
    set on_leaf [expr {[dict exists $leaf_flops $net] ? [dict get $leaf_flops $net] : {}}]
    set before [leaf_arrivals [dict get $leaf_sinks $net]]
    connect_kept $clock $leaf
    estimate_parasitics -placement
    lassign [leaf_score $net $before [concat $on_leaf $flop]] score figures
    $clock disconnect
    estimate_parasitics -placement
    puts [format "ECO clock: %s on %s, %.1f um from its nearest sink: %s (%.2f of the budgets)" \
      [$flop getName] $net [ord::dbu_to_microns $gap] $figures $score]
    if {$score <= $clock_target} {
      set chosen [list $score $gap $net $figures]
      break
    }
    if {$fallback eq {} || $score < [lindex $fallback 0]} {
      set fallback [list $score $gap $net $figures]
    }
  }
  if {$chosen eq {}} {
    set chosen $fallback
    puts "ECO clock: no leaf within [expr {$clock_target * 100}]% of the budgets for [$flop getName]"
  }
  lassign $chosen score gap net figures
  set leaf [$block findNet $net]
  connect_kept $clock $leaf
  touch_net $leaf
  dict lappend leaf_flops $net $flop
  estimate_parasitics -placement
  puts [format "ECO clock: %s hung on %s, %.1f um from its nearest sink, %s" [$flop getName] $net \
    [ord::dbu_to_microns $gap] $figures]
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
