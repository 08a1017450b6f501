# Slice clock tuning on the routed tree

set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set partitions {u_group0 u_group1 u_group2 u_group3}
set windows [dict create max $::env(CLOCK_WINDOW_SLOW) min $::env(CLOCK_WINDOW_FAST)]

# Read both corners and both routed netlists
set libraries {}
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  if {$lib ni $libraries} {
    read_liberty $lib
    lappend libraries $lib
  }
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier sxm_slice
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

# Sort the clock pins into the partitions' and the top's
# Macro clock pins come from their Liberty, since a staging bank has two.
set partition_pins {}
set top_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
    lappend partition_pins $pin
  } else {
    lappend top_pins $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
      lappend partition_pins $pin
    } else {
      lappend top_pins $pin
    }
  }
}
puts "Clock tuning: [llength $partition_pins] partition pins, [llength $top_pins] top pins, window +-[dict get $windows max] ps at SS and +-[dict get $windows min] ps at FF"

# Arrivals at a set of pins, late at SS or early at FF
# The latest arrival of all scenes is the slow one, and the earliest the fast one.
# The clock tree has no reconvergence, so each is that corner's only arrival.
proc arrivals {pins side} {
  return [lmap pin $pins {get_property $pin arrival_${side}_rise}]
}

# Keep hold at FF where the routed tree left it, or at the floor if that is lower
# The flow repaired hold before this tuning, so a later clock on a register can
# take margin from the paths into it.
proc hold_kept {} {
  return [expr {[worst_slack -min -scene fast] >= $::hold_floor - 0.05}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Offsets of a set of top pins from the partitions' mean, as shares of each corner's window
# The lowest and the highest share over both corners are returned.
proc offsets {pins} {
  set low 1e9
  set high -1e9
  foreach side {max min} {
    set center [mean [arrivals $::partition_pins $side]]
    set times [arrivals $pins $side]
    set window [dict get $::windows $side]
    set low [expr {min($low, ([tcl::mathfunc::min {*}$times] - $center) / $window)}]
    set high [expr {max($high, ([tcl::mathfunc::max {*}$times] - $center) / $window)}]
  }
  return [list $low $high]
}

proc report_offsets {label} {
  foreach side {max min} corner {slow fast} {
    set center [mean [arrivals $::partition_pins $side]]
    set times [arrivals $::top_pins $side]
    puts [format "Clock tuning, %s, %s corner: partitions' mean %.1f ps, top pins %+.1f to %+.1f ps from it" \
      $label $corner $center [expr {[tcl::mathfunc::min {*}$times] - $center}] \
      [expr {[tcl::mathfunc::max {*}$times] - $center}]]
  }
}

# Find the tree above each top pin
# Each buffer or clock gate between the clk port and a top pin is a node, with the
# pins below it.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}
set below {}
set depth {}
foreach pin $top_pins {
  set path {}
  set current $pin
  while {[set output [driver $current]] ne ""} {
    set inst [get_property $output instance]
    set name [get_full_name $inst]
    lappend path $name
    if {[string match ICG* [get_property $inst ref_name]]} {
      set current [get_pins [escaped $name]/CLK]
    } else {
      set current [get_pins [escaped $name]/A]
    }
  }
  set level [llength $path]
  foreach name $path {
    incr level -1
    dict lappend below $name $pin
    dict set depth $name $level
  }
}
set spine {}
set register_tree {}
foreach name [dict keys $below] {
  if {[string match clk_spine* $name] || [regexp {^clk_u_group[0-3]_driver$} $name]} {
    lappend spine $name
  } else {
    lappend register_tree $name
  }
}

# Swap a cell to the regular threshold flavour, if it has one
proc slower_cell {name} {
  set cell [get_property [get_cells [escaped $name]] ref_name]
  if {![regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} slower]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$slower]] == 0} {
    return ""
  }
  return $slower
}

proc swap {name cell} {
  replace_cell [get_cells [escaped $name]] [lindex [get_lib_cells */$cell] 0]
}

# Undo a list of swaps, last first
proc undo {swaps} {
  foreach {name cell original} [lreverse $swaps] {
    swap $name $original
  }
}

# Delay the partitions by the first steps of the spine
# Cells shared by all four partitions come first, then the splits as a pair and the
# drivers as four, so the partition pins stay together.
set steps [list clk_spine_root {*}[lsort [lsearch -all -inline $spine clk_spine_delay*]] clk_spine_center \
  {clk_spine_south_split clk_spine_north_split} \
  {clk_u_group0_driver clk_u_group1_driver clk_u_group2_driver clk_u_group3_driver}]

proc delay_partitions {count} {
  set swaps {}
  foreach step [lrange $::steps 0 [expr {$count - 1}]] {
    foreach name $step {
      set cell [slower_cell $name]
      if {$cell ne ""} {
        set original [get_property [get_cells [escaped $name]] ref_name]
        swap $name $cell
        lappend swaps $original $cell $name
      }
    }
  }
  if {![hold_kept]} {
    undo $swaps
    return ""
  }
  return $swaps
}

# Delay early top pins, from the root down
# A node takes the slower flavour when some pin below it is early and none then ends
# up late.
set nodes [lsort -command {apply {{a b} {expr {[dict get $::depth $a] - [dict get $::depth $b]}}}} $register_tree]

proc delay_top {} {
  set swaps {}
  foreach name $::nodes {
    set pins [dict get $::below $name]
    if {[lindex [offsets $pins] 0] >= -1.0} {
      continue
    }
    set cell [slower_cell $name]
    if {$cell eq ""} {
      continue
    }
    set original [get_property [get_cells [escaped $name]] ref_name]
    swap $name $cell
    if {[lindex [offsets $pins] 1] > 1.0 || ![hold_kept]} {
      swap $name $original
    } else {
      lappend swaps $original $cell $name
    }
  }
  return $swaps
}

set hold_floor [expr {min([worst_slack -min -scene fast], $::env(CLOCK_HOLD_FLOOR))}]
puts [format "Clock tuning: hold at FF %.1f ps as routed, kept at %.1f ps or more" \
  [worst_slack -min -scene fast] $hold_floor]
report_offsets "as routed"

# Even out the partition clock pins
# The driver of the earliest pin, or the split of its half, takes the slower
# flavour where that narrows the spread of the four pins at SS and FF.
set partition_clock_pins [lmap name $partitions {get_pins $name/clk}]

proc pin_spread {} {
  set spread 0.0
  foreach side {max min} {
    set times [arrivals $::partition_clock_pins $side]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $spread
}

set driver_swaps {}
foreach round {1 2 3 4 5 6} {
  set times [arrivals $partition_clock_pins max]
  set earliest ""
  foreach name $partitions time $times {
    if {$earliest eq "" || $time < $earliest_time} {
      set earliest $name
      set earliest_time $time
    }
  }
  set half [expr {$earliest in {u_group0 u_group1} ? "south" : "north"}]
  set before [pin_spread]
  set best ""
  set best_spread $before
  foreach name [list clk_${earliest}_driver clk_spine_${half}_split] {
    set cell [slower_cell $name]
    if {$cell eq ""} {
      continue
    }
    set original [get_property [get_cells $name] ref_name]
    swap $name $cell
    if {[pin_spread] < $best_spread - 0.05 && [hold_kept]} {
      set best [list $original $cell $name]
      set best_spread [pin_spread]
    }
    swap $name $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best original cell name
  swap $name $cell
  lappend driver_swaps $original $cell $name
}
puts [format "Clock tuning: partition clock pins spread %.1f ps after %d driver swaps" [pin_spread] \
  [expr {[llength $driver_swaps] / 3}]]

# Try each number of spine steps and keep the one that leaves the smallest offset
# Only later arrivals can be had without new wires, so the partitions move toward
# the latest top pins and the early top pins move up to them.
set best_count 0
set best_offset 1e9
for {set count 0} {$count <= [llength $steps]} {incr count} {
  set spine_swaps [delay_partitions $count]
  if {$count > 0 && $spine_swaps eq ""} {
    puts "Clock tuning, $count spine steps: hold at FF would fall below the floor"
    continue
  }
  set top_swaps [delay_top]
  lassign [offsets $top_pins] low high
  set offset [expr {max(-$low, $high)}]
  puts [format "Clock tuning, %d spine steps: %d top cells, top pins %+.2f to %+.2f windows" \
    $count [expr {[llength $top_swaps] / 3}] $low $high]
  if {$offset < $best_offset - 0.05} {
    set best_count $count
    set best_offset $offset
  }
  undo $top_swaps
  undo $spine_swaps
}
set swaps [concat $driver_swaps [delay_partitions $best_count] [delay_top]]
report_offsets "tuned with $best_count spine steps"
puts [format "Clock tuning: hold at FF %.1f ps, setup at SS %.1f ps" \
  [worst_slack -min -scene fast] [worst_slack -max -scene slow]]

# Write the swaps for the layout
set result [open $out_dir/clock_swaps.tcl w]
puts $result "# Generated by flow/clock_tune.tcl: clock cells that take the regular threshold flavour"
foreach {original cell name} $swaps {
  puts $result [list $name $cell]
}
close $result
puts "Clock tuning: [expr {[llength $swaps] / 3}] cells swapped"
