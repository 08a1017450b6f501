# Slice clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl

# Load the fast corner beside the slow one
# The partition's own view of each corner goes into that corner's scene.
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

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hooks cts

# Rename nets that share a cell's name
# The scan enable tree names each buffer and its output net alike, and neither a
# Verilog netlist nor the parasitics written from the layout can tell them apart.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a cell's name"
set_wire_rc -clock -layer M5

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise]
}

# Take the macros off the core clock
# The tree builder would put the pattern macros and the partitions on one macro tree
# of their own, clocked apart from the registers. The pattern macros join the register
# tree after it is built, and the partitions get a spine of their own.
set clock_net [[$block findBTerm clk] getNet]
set pattern_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {lappend pattern_clocks [$inst findITerm clk]}
    sxm_lane_group {lappend partition_clocks [$inst findITerm clk]}
    default {continue}
  }
  [$inst findITerm clk] disconnect
}
if {[llength $pattern_clocks] == 0 || [llength $partition_clocks] != 4} {
  flow_fail "found [llength $pattern_clocks] pattern macros and [llength $partition_clocks] partitions on clk"
}

# Clone each clock gate into the regions of its registers
# The gates sit in the middle of the band, and the pattern table's ingress and egress
# gates drive registers in both channels and both halves of the band. One tree under
# such a gate crossed a partition with its wires, and its leaves spread 33 ps once
# routed (run 12). A clone beside each region's registers keeps every gated tree
# inside one region.
set south_edge [ord::dbu_to_microns [[[$block findInst u_group1] getBBox] yMin]]
set north_edge [ord::dbu_to_microns [[[$block findInst u_group2] getBBox] yMax]]
set band_middle [expr {($south_edge + $north_edge) / 2}]

proc clock_region {iterm} {
  set y [ord::dbu_to_microns [lindex [inst_xy [$iterm getInst]] 1]]
  if {$y < $::south_edge} {
    return south_channel
  } elseif {$y > $::north_edge} {
    return north_channel
  } elseif {$y < $::band_middle} {
    return band_south
  }
  return band_north
}

set scan_branches {}
foreach inst [$block getInsts] {
  if {[string match scan_en_branch_* [$inst getName]]} {
    lappend scan_branches $inst
  }
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set regions {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [clock_region $iterm] $iterm
    }
  }
  if {[dict size $regions] < 2} {
    continue
  }

  # Keep the gate itself for its largest region
  set largest ""
  dict for {region iterms} $regions {
    if {$largest eq "" || [llength $iterms] > [llength [dict get $regions $largest]]} {
      set largest $region
    }
  }
  set base [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  lassign [inst_xy $inst] home_x home_y
  set enable [[$inst findITerm ENA] getNet]
  dict for {region iterms} $regions {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [inst_xy [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {int($x / [llength $iterms])}]
    set y [expr {int($y / [llength $iterms])}]
    if {$region eq $largest} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] ${base}_$region]
      foreach pin {CLK ENA} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${base}_${region}_gated]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Take the test enable from the nearest scan enable branch
    # The gate's own leaf lay up to 130 um from a clone, and its wire gave the
    # clones' test enables up to 0.47 ns of slew. A leaf already drives up to 24
    # flops, and one more load there took a flop's test enable to 0.334 ns.
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $scan_branches {
      lassign [inst_xy $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set test_enable [$gate findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL"} {
      $old_net setDoNotTouch 0
      $test_enable disconnect
      $old_net setDoNotTouch 1
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    $leaf_net setDoNotTouch 0
    $test_enable connect $leaf_net
    $leaf_net setDoNotTouch 1

    # Drive the enable from a buffer beside the gate
    # Without it the enable reached the farthest gates with 0.34 ns of slew.
    set gate_name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/ENA] \
      -buffer_cell BUFx4f_ASAP7_75t_R -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${gate_name}_enable -net_name ${gate_name}_enable_net
    puts "Clock gate [$inst getName]: [llength $iterms] registers in the $region, gate [$gate getName]"
  }

  # Repeat the enable where the gate stood
  # The enable's own driver reached the gates' buffers with 0.36 ns of slew.
  insert_buffer -net [$enable getName] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $home_x] [ord::dbu_to_microns $home_y]] \
    -buffer_name ${base}_enable_repeater -net_name ${base}_enable_repeated
}
detailed_placement

# Build the register trees
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

# Buffer gated clocks that got no tree
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    insert_buffer -net [$gated getName] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name ${name}_tree -net_name ${name}_tree
    puts "Gated clock [$gated getName]: buffered, $sinks registers without a tree"
  }
}

# Delay each clock gate by one buffer, where the grade asks for it
# At 1 GHz the gated trees came out up to 38.8 ps ahead of the partitions' mean once
# routed, and the free-running leaves up to 9.4 ps and a pattern macro 3.9 ps after
# it, where this step's estimate saw them balanced. The tuning after routing could
# not bring that within 10 ps. A BUFx2 ahead of each gate moved the gated trees about
# 35 ps later, past the free leaves; a BUFx12f about half as far, after which the
# tuning brought every top register within 9.4 ps. The repairs below see the buffer.
if {[info exists ::env(CLOCK_GATE_DELAY_CELL)]} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    lassign [inst_xy $inst] x y
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] \
      -buffer_cell $::env(CLOCK_GATE_DELAY_CELL) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    puts "Clock gate [$inst getName]: delayed by $::env(CLOCK_GATE_DELAY_CELL)"
  }
  detailed_placement
}

# Find the free-running leaves of the core tree
# A leaf qualifies when buffers alone lie between it and the clk port.
proc free_leaf {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $::clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [free_leaf $net]} {
    dict set leaves [$net getName] [inst_xy [$driver getInst]]
  }
}
puts "Core tree: [dict size $leaves] free-running leaf nets"

# Give each pattern macro a leaf of its own
# The macro's clock pin loads a leaf buffer like 40 register pins, so it gets a
# sibling of the nearest free leaf buffer, on the same parent net, at its pin.
set pattern_leaves {}
foreach iterm $pattern_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  dict for {name xy} $leaves {
    set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set index [llength $pattern_leaves]
  set net [odb::dbNet_create $block clk_pattern_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clk_pattern_${index}_driver]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend pattern_leaves [$buffer getName]
  puts [format "Pattern macro %s: leaf beside %s, %.1f um away" [[$iterm getInst] getName] [$leaf_driver getName] \
    [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
detailed_placement

# Read the partition's own insertion from its slow view
# The mean of its shortest and longest clock path at a sharp edge stands for its
# registers' mean arrival. A view of the placed partition has none, and its
# registers then count from the pin.
set view [open ${partition_lib}_slow.lib]
set view_text [read $view]
close $view
set partition_insertion 0.0
set bounds {}
set arc_pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.e]+)}
foreach kind {min max} {
  if {[regexp [string map [list KIND $kind] $arc_pattern] $view_text -> value]} {
    lappend bounds $value
  }
}
if {[llength $bounds] == 2} {
  set partition_insertion [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

# Aim the balance at the routed tree
# This step's estimate reads the register tree late and the partitions early
# against the extracted wires. With the drawn spine and sign-off's extraction, an
# estimated register mean 21.9 ps after the partitions' came out 9.9 ps after them
# at SS once routed, the top registers from 1.5 to 26.8 ps after the partitions'
# mean. The tuning after routing can only delay cells, so it needs the partitions
# at the late end of the top registers. Aimed at 2.0 ps, the top registers came
# out from 26.5 to 1.5 ps before the partitions' mean, and the tuning brought
# them within 6.6 ps (run 16).
set register_bias 2.0

proc register_target {} {
  return [expr {[register_mean] - $::register_bias}]
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Build the partition spine
# One trunk runs from the clk pin to the middle of the band and splits north and south.
# Each half ends in one driver for the near partition, at the band edge, and one for the
# far partition, in the channel beside its pin on the far side of the near partition.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set spine_cells {}

proc spine_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Place a spine cell on a row, in the row's orientation, and fix it there
proc spine_buffer {name master x row input output} {
  set inst [odb::dbInst_create $::block $master $name]
  set row_y [expr {$::core_y + $row * $::row_height}]
  set orient R0
  foreach candidate [$::block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $row_y} {
      set orient [$candidate getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::spine_cells $name
  return $inst
}

set pin_x {}
set pin_y {}
foreach iterm $partition_clocks {
  set box [$iterm getBBox]
  dict set pin_x [[$iterm getInst] getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set pin_y [[$iterm getInst] getName] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Mirror the spine's rows about the band's middle
# The north half takes the rows that mirror the south half's about the centre
# buffer's row, so that both halves get the same wire lengths. The partitions are
# mirrored about the same line, so their pins stand at mirrored heights too.
set first_row [lindex [$block getRows] 0]
set core_y [lindex [$first_row getOrigin] 1]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set core_x [lindex [$first_row getOrigin] 0]
proc row_of {y} {
  return [expr {int(floor(([ord::microns_to_dbu $y] - $::core_y) / double($::row_height)))}]
}
set spine_x [expr {$core_x + int(round(([ord::microns_to_dbu [dict get $pin_x u_group0]] - 500 - $core_x) / double($site_width))) * $site_width}]
set middle_row [row_of [expr {([dict get $pin_y u_group1] + [dict get $pin_y u_group2]) / 2}]]
set near_row [row_of [expr {[dict get $pin_y u_group1] + 1.0}]]
set split_row [expr {$near_row + 3}]
set far_row [row_of [expr {[dict get $pin_y u_group0] + 1.0}]]
proc mirrored {row} {
  return [expr {2 * $::middle_row - $row}]
}

set west [spine_net clk_spine_west]
set middle [spine_net clk_spine]
set south [spine_net clk_spine_south]
set north [spine_net clk_spine_north]
set root [odb::dbInst_create $block $buffer_master clk_spine_root]
$root setLocation [ord::microns_to_dbu 1.0] [ord::microns_to_dbu $port_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $west
lappend spine_cells clk_spine_root
spine_buffer clk_spine_center $buffer_master $spine_x $middle_row $west $middle
spine_buffer clk_spine_south_split $buffer_master $spine_x $split_row $middle $south
spine_buffer clk_spine_north_split $buffer_master $spine_x [mirrored $split_row] $middle $north
foreach name {u_group0 u_group1 u_group2 u_group3} trunk [list $south $south $north $north] \
    row [list $far_row $near_row [mirrored $near_row] [mirrored $far_row]] {
  set net [spine_net clk_${name}]
  [$block findITerm $name/clk] connect $net
  spine_buffer clk_${name}_driver $buffer_master $spine_x $row $trunk $net
}
puts [format "Spine rows: centre %d, splits %d and %d, near drivers %d and %d, far drivers %d and %d" \
  $middle_row $split_row [mirrored $split_row] $near_row [mirrored $near_row] $far_row [mirrored $far_row]]
detailed_placement
estimate_parasitics -placement

proc spine_arrivals {} {
  set arrivals {}
  foreach name {u_group0 u_group1 u_group2 u_group3} {
    lappend arrivals [pin_arrival $name/clk]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Pick the size of a spine cell that a measure finds best
proc spread {} {
  set arrivals [spine_arrivals]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc shortfall {} {
  return [expr {abs([register_target] - $::partition_insertion - [mean [spine_arrivals]])}]
}

proc best_size {names measure masters} {
  set insts [lmap name $names {$::block findInst $name}]
  set best [[[lindex $insts 0] getMaster] getName]
  set best_value [$measure]
  foreach master $masters {
    foreach inst $insts {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set value [$measure]
    if {$value < $best_value - 0.1} {
      set best $master
      set best_value $value
    }
  }
  foreach inst $insts {
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
}

# Balance the spine against the register tree
# Each step adds one buffer, ahead of the centre buffer where the partitions come too
# early and ahead of the register tree where they come too late, and sizes it. It stops within 5 ps,
# or where the last step overshot, and takes that step back if it made things worse.
set register_root {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_spine_root"} {
    lappend register_root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set spine_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set steps 0
set shortfall [expr {[register_target] - $partition_insertion - [mean [spine_arrivals]]}]
while {$steps < 40 && abs($shortfall) > 5.0} {
  if {$shortfall > 0} {
    set name clk_spine_delay_$steps
    insert_buffer -net clk_spine_west -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {[ord::dbu_to_microns $spine_x] - 2.0 - 0.5 * $steps}] $port_y] -buffer_name $name -net_name $name
  } else {
    set name clk_register_delay_$steps
    insert_buffer -load_pins [get_pins $register_root] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {2.0 + 0.5 * $steps}] [expr {$port_y + 1.0}]] -buffer_name $name -net_name $name
    set register_root [list [get_full_name [get_pins -of_objects [get_cells ${name}*] -filter "direction == input"]]]
  }
  set added [get_full_name [get_cells ${name}*]]
  detailed_placement
  estimate_parasitics -placement
  best_size $added shortfall $delay_masters
  incr steps
  set last $shortfall
  set shortfall [expr {[register_target] - $partition_insertion - [mean [spine_arrivals]]}]
  if {$shortfall * $last < 0} {
    if {abs($shortfall) > abs($last)} {
      remove_buffers [get_cells $added]
      estimate_parasitics -placement
      set shortfall $last
    } elseif {[string match clk_spine* $added]} {
      lappend spine_cells $added
    }
    break
  }
  if {[string match clk_spine* $added]} {
    lappend spine_cells $added
  }
}

# Even out the spine by cell size
# Both halves keep the same cells. The splits, the near drivers and the far drivers
# take, a pair at a time, the size that spreads the four pins least. The centre
# buffer then takes the size that brings their mean nearest its target.
foreach pair {{clk_spine_south_split clk_spine_north_split} {clk_u_group1_driver clk_u_group2_driver} \
    {clk_u_group0_driver clk_u_group3_driver}} {
  best_size $pair spread $spine_masters
}
best_size clk_spine_center shortfall $spine_masters
detailed_placement
estimate_parasitics -placement
set shortfall [expr {[register_target] - $partition_insertion - [mean [spine_arrivals]]}]

set arrivals [spine_arrivals]
set register_mean [register_mean]
puts [format "Spine: %d steps, partition pins at %s ps, spread %.1f ps, core registers' mean %.1f ps, partition insertion %.1f ps, off by %.1f ps" \
  $steps [join [lmap value $arrivals {format %.1f $value}] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  $register_mean $partition_insertion $shortfall]

# Size each pattern macro's leaf to the partitions' mean arrival
# The leaves hang on the register tree, so they take its bias.
set partition_mean [expr {[mean [spine_arrivals]] + $partition_insertion}]
foreach name $pattern_leaves iterm $pattern_clocks {
  set inst [$block findInst $name]
  set pin [[$iterm getInst] getName]/clk
  set best ""
  set best_error 1e30
  foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $pin] - $partition_mean - $register_bias)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}
detailed_placement
estimate_parasitics -placement
set macro_arrivals [lmap iterm $pattern_clocks {pin_arrival [[$iterm getInst] getName]/clk}]
puts [format "Pattern macro pins: %.1f to %.1f ps, partitions' mean %.1f ps" \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] $partition_mean]

# Keep the spine and the macro leaves as built
# The repairs' own legalization would move them, so they are also fixed in place.
foreach name [concat $spine_cells $pattern_leaves] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  foreach pin {A Y} {
    set_dont_touch [get_nets [[[$inst findITerm $pin] getNet] getName]]
  }
}

estimate_parasitics -placement
foreach scene {slow fast} {
  puts "Clock tree at $scene:"
  report_clock_latency -scenes $scene -include_internal_latency -digits 1
  report_clock_skew -scenes $scene -digits 1
}

# Take the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair setup, then hold
# The stream inputs are repaired to a larger margin. Flat timing reads hold at the
# partitions' input registers about 6 ps worse than their views do, and routing took
# another 5 ps, which left +3.4 ps at FF (run 11). Their minimum input delay is
# lowered by the extra margin for the repair alone.
repair_design -slew_margin 20
repair_timing -setup
set stream_inputs [get_ports {stream_in_valid stream_in_data[*]}]
set_input_delay {*}$clk_outside -min [expr {-$::env(STREAM_HOLD_EXTRA)}] $stream_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_input_delay {*}$clk_outside -min 0 $stream_inputs

# Buffer ports that meet logic or a far buffer
# Sign-off wants nothing but buffers or inverters on a switching port's net, and
# most stream inputs run straight into a partition. A port whose hold buffer
# stood 44 um inside showed the sending slice up to 12.8 fF, against the 4 fF that
# the constraints give it, so a buffer more than 5 um from the pin counts as far.
# The buffers are kept from later repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk regclk scan_en}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set bare 0
  foreach iterm [$net getITerms] {
    lassign [inst_xy [$iterm getInst]] load_x load_y
    set distance [ord::dbu_to_microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] || $distance > 5.0} {
      set bare 1
    }
  }
  if {$bare} {
    set base [string map {[ _ ] {}} $name]
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name ${base}_port_buffer -net_name ${base}_port
    set_dont_touch [get_cells ${base}_port_buffer*]
    $net setDoNotTouch 1
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers"

# Drive the scan enable trunk from its pin
# Repairs leave a port under case analysis alone, so the pin at the south edge drove
# the three trunk buffers 210 to 340 um away, at twice the slew limit. A buffer at the
# pin drives a repeater at the trunk buffers' centroid, which drives them. A single
# repeater halfway to the trunk lay inside u_group1, and legalized into the channel
# below it, 270 um from the far trunk buffer, it gave that buffer 0.355 ns of slew.
set scan_net [[$block findBTerm scan_en] getNet]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_x 0.0
set trunk_y 0.0
set trunk_count 0
foreach iterm [$scan_net getITerms] {
  lassign [inst_xy [$iterm getInst]] x y
  set trunk_x [expr {$trunk_x + [ord::dbu_to_microns $x]}]
  set trunk_y [expr {$trunk_y + [ord::dbu_to_microns $y]}]
  incr trunk_count
}
set trunk_x [expr {$trunk_x / $trunk_count}]
set trunk_y [expr {$trunk_y / $trunk_count}]
insert_buffer -net [$scan_net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
  -location [list $pin_x [expr {$pin_y + 2.0}]] -buffer_name scan_en_port_buffer -net_name scan_en_port
set port_buffer [$block findInst [get_full_name [get_cells scan_en_port_buffer*]]]
set trunk_net [[$port_buffer findITerm Y] getNet]
insert_buffer -net [$trunk_net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
  -location [list $trunk_x $trunk_y] \
  -buffer_name scan_en_repeater -net_name scan_en_repeated
set repeater [$block findInst [get_full_name [get_cells scan_en_repeater*]]]

# Split the wire from the pin to the centroid in the channel below u_group1
# At 290 um the port buffer alone gave the repeater 0.321 ns of slew (limit 0.32).
set lower_edge [ord::dbu_to_microns [[[$block findInst u_group0] getBBox] yMax]]
set upper_edge [ord::dbu_to_microns [[[$block findInst u_group1] getBBox] yMin]]
insert_buffer -net [[$repeater findITerm A] getNet] -buffer_cell BUFx12f_ASAP7_75t_R \
  -location [list $trunk_x [expr {($lower_edge + $upper_edge) / 2}]] \
  -buffer_name scan_en_channel_repeater -net_name scan_en_channel
set channel_repeater [$block findInst [get_full_name [get_cells scan_en_channel_repeater*]]]
foreach inst [list $port_buffer $channel_repeater $repeater] {
  set_dont_touch [get_cells [$inst getName]]
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$scan_net setDoNotTouch 1

# Take each flop's test enable from a near scan enable leaf
# The leaves were formed at the first global placement, and since then a flop could
# move up to 150 um from its leaf, which gave its test enable 0.34 ns of slew. A
# flop more than 30 um from its leaf moves to the nearest leaf.
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_leaves $inst
  }
}
set moved 0
foreach leaf $scan_leaves {
  set leaf_net [[$leaf findITerm Y] getNet]
  lassign [inst_xy $leaf] leaf_x leaf_y
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_xy [$iterm getInst]] load_x load_y
    if {[ord::dbu_to_microns [expr {abs($load_x - $leaf_x) + abs($load_y - $leaf_y)}]] <= 30.0} {
      continue
    }
    set nearest $leaf
    set nearest_distance 1e30
    foreach other $scan_leaves {
      lassign [inst_xy $other] other_x other_y
      set distance [expr {abs($load_x - $other_x) + abs($load_y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest eq $leaf} {
      continue
    }
    set new_net [[$nearest findITerm Y] getNet]
    $leaf_net setDoNotTouch 0
    $new_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new_net
    $leaf_net setDoNotTouch 1
    $new_net setDoNotTouch 1
    incr moved
  }
}
set emptied {}
foreach leaf $scan_leaves {
  set loads 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend emptied [$leaf getName]
  }
}
foreach name $emptied {
  set leaf [$block findInst $name]
  set leaf_net [[$leaf findITerm Y] getNet]
  set input_net [[$leaf findITerm A] getNet]
  $input_net setDoNotTouch 0
  $leaf setDoNotTouch 0
  $leaf_net setDoNotTouch 0
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  $input_net setDoNotTouch 1
}
puts "Scan enable: $moved flops moved to a nearer leaf, [llength $emptied] empty leaves removed"

# Give the east branches of each scan enable trunk a repeater of their own
# A trunk buffer at the west strip drove 15 branch buffers over the whole band and
# both channels, and once the port buffers filled the strips its routed wire gave
# the east branches 0.47 ns of slew.
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {![string match scan_en_trunk_* [$inst getName]]} {
    continue
  }
  set east_pins {}
  set east_x 0
  set east_y 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_xy [$iterm getInst]] load_x load_y
    if {$load_x > $die_middle} {
      lappend east_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set east_x [expr {$east_x + $load_x}]
      set east_y [expr {$east_y + $load_y}]
    }
  }
  if {[llength $east_pins] < 2} {
    continue
  }
  set trunk_net [[$inst findITerm Y] getNet]
  set branches [get_cells [lmap pin $east_pins {file dirname $pin}]]
  $trunk_net setDoNotTouch 0
  unset_dont_touch $branches
  insert_buffer -load_pins [get_pins $east_pins] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns [expr {$east_x / [llength $east_pins]}]] \
      [ord::dbu_to_microns [expr {$east_y / [llength $east_pins]}]]] \
    -buffer_name [$inst getName]_east -net_name [$inst getName]_east_net
  $trunk_net setDoNotTouch 1
  set_dont_touch $branches
  set east_repeater [get_cells [$inst getName]_east*]
  set_dont_touch $east_repeater
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $east_repeater -filter "direction == output"]]
  puts "Scan enable [$inst getName]: repeater for [llength $east_pins] east branches"
}

detailed_placement
check_placement

# Draw the spine's trunks on M7
# Routed freely, the spine's south half went round other M7 wires in the band and
# came out 58 um longer than the north half, so the partition clock pins spread
# 11.5 ps (run 14). Each trunk is drawn here, and the router connects the pins to
# it. It runs on the M7 track nearest the die's centre line, between the pair of
# supply straps that straddle that line, at 0.16 um, the next width that M7 allows.
# The half trunks end at the near drivers, three rows from the splits, so that the
# middle trunk can end at the splits on the same track.
create_ndr -name clock_spine -width {M7 0.16} -spacing *2
foreach net {clk_spine_west clk_spine clk_spine_south clk_spine_north clk_u_group0 clk_u_group1 \
    clk_u_group2 clk_u_group3} {
  assign_ndr -ndr clock_spine -net $net
}
set m7 [[ord::get_db_tech] findLayer M7]
set spine_rule [[$block findNonDefaultRule clock_spine] getLayerRule $m7]
set die_middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set trunk_x ""
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$trunk_x eq "" || abs($x - $die_middle_x) < abs($trunk_x - $die_middle_x)} {
    set trunk_x $x
  }
}

proc pin_height {inst pin} {
  set box [[[$::block findInst $inst] findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc draw_trunk {net_name from to} {
  set net [$::block findNet $net_name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $::m7 FIXED $::spine_rule
  $encoder addPoint $::trunk_x $from
  $encoder addPoint $::trunk_x $to
  $encoder end
  puts [format "Spine trunk %s: M7 at x %.3f um from y %.3f to %.3f um" $net_name \
    [ord::dbu_to_microns $::trunk_x] [ord::dbu_to_microns $from] [ord::dbu_to_microns $to]]
  return [expr {abs($to - $from)}]
}

draw_trunk clk_spine [pin_height clk_spine_south_split A] [pin_height clk_spine_north_split A]
set lengths [list \
  [expr {[pin_height clk_spine_center Y] - [pin_height clk_spine_south_split A]}] \
  [expr {[pin_height clk_spine_north_split A] - [pin_height clk_spine_center Y]}] \
  [draw_trunk clk_spine_south [pin_height clk_u_group0_driver A] [pin_height clk_u_group1_driver A]] \
  [draw_trunk clk_spine_north [pin_height clk_u_group2_driver A] [pin_height clk_u_group3_driver A]]]
if {[lindex $lengths 0] != [lindex $lengths 1] || [lindex $lengths 2] != [lindex $lengths 3]} {
  flow_fail "the spine's halves differ: [lmap length $lengths {ord::dbu_to_microns $length}] um"
}

# Save the tree
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Report both corners
estimate_parasitics -placement
report_design_area
foreach scene {slow fast} {
  puts "Timing at $scene:"
  report_clock_latency -scenes $scene -include_internal_latency -digits 1
  report_clock_skew -scenes $scene -digits 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 1
}
set arrivals [spine_arrivals]
puts [format "Partition pins: %s ps, internal %.1f ps" [join [lmap value $arrivals {format %.1f $value}] " "] \
  $partition_insertion]
set macro_arrivals [lmap iterm $pattern_clocks {pin_arrival [[$iterm getInst] getName]/clk}]
puts [format "Pattern macro pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_arrivals] \
  [tcl::mathfunc::max {*}$macro_arrivals]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
run_hooks cts_report
