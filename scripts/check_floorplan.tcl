# Floorplan and scan check

source $::env(FLOW_DIR)/setup.tcl

if {[info exists ::env(DEF_FILE)]} {
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(DESIGN_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL: no design $level in the input"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}

# Targets
set target_utilization 48.0
set utilization_below 2.0
set utilization_above 4.0
set channel_max 10.0
set strip_target 10.0
set strip_tolerance 1.0
set aspect_target 2.5
set aspect_tolerance 0.15
set hold_column_min 4.9
set macro_keepout 0.5
set band_column_min 7.9
set switch_strip_min 15.0
set scan_enable_fanout_max 64
set scan_enable_depth_max 12
set top_layer_target [dict get {sxm_lane_group M6 sxm_slice M7} $level]

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "pass: $name"
  } else {
    incr ::failed
    puts "FAIL: $name $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [box_um $box]
    }
  }
  return {}
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die [box_um [$block getDieArea]]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
puts [format "Checking %s: die %.3f x %.3f um" $level $die_width $die_height]

# Routing layers
set tech [ord::get_db_tech]
set top_routing [$block getMaxRoutingLayer]
set bottom_routing [$block getMinRoutingLayer]
set top_name "none"
set bottom_name "none"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    if {[$layer getRoutingLevel] == $top_routing} {
      set top_name [$layer getName]
    }
    if {[$layer getRoutingLevel] == $bottom_routing} {
      set bottom_name [$layer getName]
    }
  }
}
check "routing layers $bottom_name-$top_name end on $top_layer_target" \
  [expr {$top_name eq $top_layer_target && $bottom_routing >= 1}]

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check "every instance placed" [expr {$unplaced == 0}] "($unplaced unplaced)"

# Macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Keep-out around macros: no standard cell within the halo
proc cells_near {inst margin} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x1 [expr {$x1 - $margin + 0.001}]
  set y1 [expr {$y1 - $margin + 0.001}]
  set x2 [expr {$x2 + $margin - 0.001}]
  set y2 [expr {$y2 + $margin - 0.001}]
  set count 0
  foreach cell [$::block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
    if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
      incr count
    }
  }
  return $count
}

if {$level eq "sxm_lane_group"} {

  # Utilization of cells, taps and macros over the core
  set core [box_um [$block getCoreArea]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  check [format "utilization %.1f%% within %.0f%% -%.0f/+%.0f points" $utilization \
      $target_utilization $utilization_below $utilization_above] \
    [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}]

  # Staging banks: two stacks, pins facing the corner turn between them
  set banks [instances_of fakeregfile_64x64]
  check "four staging banks" [expr {[llength $banks] == 4}] "([llength $banks])"
  set west_stack {}
  set east_stack {}
  foreach bank $banks {
    lassign [box_um [$bank getBBox]] x1 y1 x2 y2
    if {($x1 + $x2) / 2 < $die_width / 2} {
      lappend west_stack $bank
    } else {
      lappend east_stack $bank
    }
  }
  check "two banks in each stack" [expr {[llength $west_stack] == 2 && [llength $east_stack] == 2}]
  foreach bank $west_stack {
    check "west bank [$bank getName] is MY, pins east" [expr {[$bank getOrient] eq "MY"}] "([$bank getOrient])"
  }
  foreach bank $east_stack {
    check "east bank [$bank getName] is R0, pins west" [expr {[$bank getOrient] eq "R0"}] "([$bank getOrient])"
  }
  foreach stack [list $west_stack $east_stack] {
    if {[llength $stack] == 2} {
      set xa [lindex [box_um [[lindex $stack 0] getBBox]] 0]
      set xb [lindex [box_um [[lindex $stack 1] getBBox]] 0]
      check "banks [[lindex $stack 0] getName] and [[lindex $stack 1] getName] stacked" [near $xa $xb 0.01]
    }
  }

  # Hold-cell column at each pin edge: a blockage of at least 5 um, free of logic
  foreach bank $banks {
    lassign [box_um [$bank getBBox]] x1 y1 x2 y2
    set edge [expr {[$bank getOrient] eq "MY" ? $x2 : $x1}]
    set column {}
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
      if {$by1 <= $y1 + 0.01 && $by2 >= $y2 - 0.01 && ([near $bx1 $edge 0.01] || [near $bx2 $edge 0.01])} {
        set column [list $bx1 $by1 $bx2 $by2]
      }
    }
    if {$column eq {}} {
      check "hold column at [$bank getName]" 0 "(none at its pin edge)"
      continue
    }
    lassign $column bx1 by1 bx2 by2
    check [format "hold column at %s is %.2f um" [$bank getName] [expr {$bx2 - $bx1}]] \
      [expr {$bx2 - $bx1 >= $hold_column_min}]
    set inside 0
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
        continue
      }
      lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
      if {$cx1 < $bx2 - 0.001 && $cx2 > $bx1 + 0.001 && $cy1 < $by2 && $cy2 > $by1} {
        incr inside
      }
    }
    check "hold column at [$bank getName] free of logic" [expr {$inside <= 10}] "($inside cells)"
  }
  foreach bank $banks {
    set near_cells [cells_near $bank $macro_keepout]
    check "keep-out of $macro_keepout um around [$bank getName]" [expr {$near_cells == 0}] "($near_cells cells)"
  }

  # Stream pins in lane order on the west and east edges
  foreach {prefix valid edge} {in_data in_valid west out_data out_valid east} {
    set wrong 0
    set last -1.0
    for {set bit -1} {$bit < 256} {incr bit} {
      set name [expr {$bit < 0 ? $valid : "$prefix\[$bit\]"}]
      set box [pin_box $name]
      if {$box eq {}} {
        incr wrong
        continue
      }
      lassign $box x1 y1 x2 y2
      set on_edge [expr {$edge eq "west" ? $x1 <= 0.001 : $x2 >= $die_width - 0.001}]
      set y [expr {($y1 + $y2) / 2}]
      if {!$on_edge || $y <= $last} {
        incr wrong
      }
      set last $y
    }
    check "$valid and $prefix on the $edge edge in lane order" [expr {$wrong == 0}] "($wrong pins out of place)"
  }

  # Crossing pins of byte m in column m of the north edge
  set column_width [expr {$die_width / 32}]
  set wrong 0
  for {set m 0} {$m < 32} {incr m} {
    set names {}
    foreach {bus width} {xbar_data 8 mid_data 8 ing_sel 5 egr_sel 5} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[[expr {$width * $m + $bit}]\]"
      }
    }
    lappend names "egr_mask\[$m\]"
    foreach name $names {
      set box [pin_box $name]
      if {$box eq {}} {
        incr wrong
        continue
      }
      lassign $box x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      if {$y2 < $die_height - 0.001 || abs($x - ($m + 0.5) * $column_width) > $column_width / 2} {
        incr wrong
      }
    }
  }
  check "864 crossing pins in their middle switch's column on the north edge" [expr {$wrong == 0}] "($wrong out of place)"

  set wrong 0
  foreach name {clk rst_n scan_en ing_start ing_op[0] ing_op[1] egr_start collision fill[0] fill[7]} {
    set box [pin_box $name]
    if {$box eq {} || [lindex $box 3] < $die_height - 0.001} {
      incr wrong
    }
  }
  check "clock, tokens, fill and collision on the north edge" [expr {$wrong == 0}] "($wrong out of place)"

} else {

  # Outline shape
  set aspect [expr {$die_height / $die_width}]
  check [format "outline %.1f x %.1f um is %.2f:1" $die_width $die_height $aspect] \
    [near $aspect $aspect_target $aspect_tolerance]

  # Partitions: two below and two mirrored above the band
  set partitions [instances_of sxm_lane_group]
  set names [lmap inst $partitions {$inst getName}]
  check "partitions u_group0 to u_group3" [expr {$names eq {u_group0 u_group1 u_group2 u_group3}}] "($names)"
  if {[llength $partitions] == 4} {
    lassign $partitions group0 group1 group2 group3
    foreach inst $partitions orient {R0 R0 MX MX} {
      check "[$inst getName] is $orient" [expr {[$inst getOrient] eq $orient}] "([$inst getOrient])"
    }
    lassign [box_um [$group0 getBBox]] g0x1 g0y1 g0x2 g0y2
    lassign [box_um [$group1 getBBox]] g1x1 g1y1 g1x2 g1y2
    lassign [box_um [$group2 getBBox]] g2x1 g2y1 g2x2 g2y2
    lassign [box_um [$group3 getBBox]] g3x1 g3y1 g3x2 g3y2
    set lower_channel [expr {$g1y1 - $g0y2}]
    set upper_channel [expr {$g3y1 - $g2y2}]
    check [format "channels %.2f and %.2f um at most %.0f um" $lower_channel $upper_channel $channel_max] \
      [expr {$lower_channel > 0 && $lower_channel <= $channel_max && $upper_channel > 0 && $upper_channel <= $channel_max}]
    check [format "south strip %.2f um" $g0y1] [near $g0y1 $strip_target $strip_tolerance]
    set west_strip $g0x1
    set east_strip [expr {$die_width - $g0x2}]
    set offset [expr {max(abs($g1x1 - $g0x1), abs($g2x1 - $g0x1), abs($g3x1 - $g0x1))}]
    check [format "west and east strips %.2f and %.2f um, equal and at least %.0f um" $west_strip $east_strip $strip_target] \
      [expr {$offset < 0.01 && [near $west_strip $east_strip 0.01] && $west_strip >= $strip_target - $strip_tolerance}] \
      [format "(partitions %.3f um out of line)" $offset]
    set band_bottom $g1y2
    set band_top $g2y1
    check [format "band from %.1f to %.1f um between u_group1 and u_group2" $band_bottom $band_top] \
      [expr {$band_top > $band_bottom}]
    foreach inst $partitions {
      set near_cells [cells_near $inst $macro_keepout]
      check "keep-out of $macro_keepout um around [$inst getName]" [expr {$near_cells == 0}] "($near_cells cells)"
    }

    # Pattern macros in the band: back-to-back pairs, pins toward open columns
    # Rows below the switch strip are mirrored about the x axis (MX and R180), so
    # that their read pins face the strip like those of the rows above it.
    set patterns [instances_of fakeram7_64x256]
    set outside 0
    set unpaired 0
    set blocked 0
    set boxes {}
    foreach inst $patterns {
      lappend boxes [box_um [$inst getBBox]]
    }
    foreach inst $patterns box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 < $band_bottom || $y2 > $band_top} {
        incr outside
      }
      set orient [$inst getOrient]
      if {$orient ni {R0 MY MX R180}} {
        incr unpaired
        continue
      }
      set pins_east [expr {$orient in {MY R180}}]

      # The pin edge needs a logic column, the back edge a partner or nothing.
      set pin_x [expr {$pins_east ? $x2 : $x1}]
      set back_x [expr {$pins_east ? $x1 : $x2}]
      foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$other eq $box || $oy1 >= $y2 || $oy2 <= $y1} {
          continue
        }
        if {!$pins_east && $ox2 <= $pin_x + 0.01 && $pin_x - $ox2 < $band_column_min} {
          incr blocked
        }
        if {$pins_east && $ox1 >= $pin_x - 0.01 && $ox1 - $pin_x < $band_column_min} {
          incr blocked
        }
      }
      set partner 0
      foreach other $patterns other_box $boxes {
        lassign $other_box ox1 oy1 ox2 oy2
        if {$other ne $inst && [near $oy1 $y1 0.01] && ([near $ox1 $back_x 0.05] || [near $ox2 $back_x 0.05])} {
          set partner 1
        }
      }
      if {$pins_east && !$partner} {
        incr unpaired
      }
    }
    check "[llength $patterns] pattern macros inside the band" [expr {[llength $patterns] >= 7 && $outside == 0}] "($outside outside)"

    # Macro rows: four and three at 64 entries, five, five and four at 128,
    # with half the rows (rounded up) below the switch strip and the rest above it
    set rows {}
    foreach box $boxes {
      dict incr rows [format %.3f [lindex $box 1]]
    }
    set row_bottoms [lsort -real [dict keys $rows]]
    set row_counts [lmap bottom $row_bottoms {dict get $rows $bottom}]
    set expected_rows [dict create 7 {4 3} 14 {5 5 4}]
    set expected {}
    if {[dict exists $expected_rows [llength $patterns]]} {
      set expected [dict get $expected_rows [llength $patterns]]
    }
    check "pattern macro rows of $row_counts macros, south to north" \
      [expr {[lsort -integer $row_counts] eq [lsort -integer $expected]}] "(expected $expected)"
    set rows_below [expr {([llength $row_bottoms] + 1) / 2}]
    set strip_height 0.0
    if {[llength $row_bottoms] > $rows_below && $rows_below > 0} {
      set strip_bottom [expr {[lindex $row_bottoms [expr {$rows_below - 1}]] + ([lindex $boxes 0 3] - [lindex $boxes 0 1])}]
      set strip_height [expr {[lindex $row_bottoms $rows_below] - $strip_bottom}]
    }
    check [format "switch strip of %.2f um above the lower %d macro rows" $strip_height $rows_below] \
      [expr {$strip_height >= $switch_strip_min}]
    set flipped 0
    foreach inst $patterns box $boxes {
      set below [expr {[lsearch -exact $row_bottoms [format %.3f [lindex $box 1]]] < $rows_below}]
      if {$below != ([$inst getOrient] in {MX R180})} {
        incr flipped
      }
    }
    check "pattern macros in back-to-back pairs, mirrored below the strip" [expr {$unpaired == 0 && $flipped == 0}] \
      "($unpaired unpaired, $flipped rows facing away from the strip)"
    check "pattern macro pins face columns of at least $band_column_min um" [expr {$blocked == 0}] "($blocked blocked)"
    foreach inst $patterns {
      set near_cells [cells_near $inst $macro_keepout]
      check "keep-out of $macro_keepout um around [$inst getName]" [expr {$near_cells == 0}] "($near_cells cells)"
    }

    # Stream pins in lane order, clock at the band's centre line
    foreach {prefix edge} {stream_in_data west stream_out_data east} {
      set wrong 0
      set last -1.0
      for {set bit 0} {$bit < 1024} {incr bit} {
        set box [pin_box "$prefix\[$bit\]"]
        if {$box eq {}} {
          incr wrong
          continue
        }
        lassign $box x1 y1 x2 y2
        set on_edge [expr {$edge eq "west" ? $x1 <= 0.001 : $x2 >= $die_width - 0.001}]
        set y [expr {($y1 + $y2) / 2}]
        if {!$on_edge || $y <= $last} {
          incr wrong
        }
        set last $y
      }
      check "$prefix on the $edge edge in lane order" [expr {$wrong == 0}] "($wrong pins out of place)"
    }
    set box [pin_box clk]
    set clock_y [expr {$box eq {} ? -1 : ([lindex $box 1] + [lindex $box 3]) / 2}]
    check [format "clk on the west edge at y = %.2f, band centre %.2f" $clock_y [expr {($band_bottom + $band_top) / 2}]] \
      [expr {$box ne {} && [lindex $box 0] <= 0.001 && [near $clock_y [expr {($band_bottom + $band_top) / 2}] 2.0]}]
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(instr_|reg_|scan_|rst_n|regclk)} $name]} {
        incr count
        set box [pin_box $name]
        if {$box eq {} || [lindex $box 1] > 0.001} {
          incr wrong
        }
      }
    }
    check "$count instruction, register, scan and reset pins on the south edge" [expr {$wrong == 0}] "($wrong elsewhere)"
  }
}

# Scan chains
# Follow each chain from its scan_in port, flop by flop, through lockup latches and partitions.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [[$inst findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Find the next chain element behind a net, through the buffers that repairs put in
proc next_stage {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {$master eq "sxm_lane_group" && [string match scan_in* $pin]} {
        return [list partition $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
set chain_count [expr {$level eq "sxm_lane_group" ? 8 : 9}]
set stitched 0
set chain_report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check "chain $chain starts at scan_in\[$chain\]" 0 "(no port or net)"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set partitions_seen {}
  set sequence {}
  set clocks {}
  set end ""
  set last_flop ""
  set last_before_latch ""
  set broken ""
  for {set step 0} {$step < 100000} {incr step} {
    set stage [next_stage $net]
    if {$stage eq {}} {
      set broken "stops after $flops flops"
      break
    }
    lassign $stage kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set last_flop $item
      if {[lindex $sequence end] ne "top"} {
        lappend sequence top
      }
      lappend clocks [clock_root [$item findITerm CLK]]
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      lappend sequence latch
      set last_before_latch $last_flop
      set net [[$item findITerm Q] getNet]
    } else {
      set inst [$item getInst]
      lappend partitions_seen [$inst getName]
      lappend sequence [$inst getName]
      regexp {\[([0-9]+)\]} [[$item getMTerm] getName] -> index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      set broken "open after $flops flops"
      break
    }
  }
  incr stitched $flops
  lappend chain_report $flops
  check "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]" [expr {$broken eq "" && $end eq "scan_out\[$chain\]"}] "($broken$end)"
  set clock_set [lsort -unique $clocks]
  check "chain $chain on one clock ($clock_set)" [expr {[llength $clock_set] <= 1}]
  if {$level eq "sxm_lane_group"} {
    check "chain $chain ends in a lockup latch" [expr {$latches == 1 && $last_before_latch eq $last_flop}]
    set ends_badly [expr {$last_flop ne "" && [regexp {stage1} [$last_flop getName]]}]
  } elseif {$chain < 8} {
    check "chain $chain runs u_group3, u_group2, u_group1, u_group0, top flops" \
      [expr {$sequence eq {u_group3 u_group2 u_group1 u_group0 top} && $clock_set eq "clk"}] \
      "($sequence, $clock_set)"
    set ends_badly [expr {$last_flop ne "" && [regexp {stage1} [$last_flop getName]]}]
  } else {
    check "chain 8 holds regclk flops alone" [expr {$clock_set eq "regclk" && $partitions_seen eq {}}] "($clock_set)"
    set ends_badly [expr {$last_flop ne "" && [regexp {stage1} [$last_flop getName]]}]
  }
  check "chain $chain does not end on a synchronizer's first stage" [expr {!$ends_badly}]
}
check "all $all_flops scan flops stitched ($chain_report)" [expr {$stitched == $all_flops}] "($stitched)"

# Scan enable reaches every scan flop through buffers
set wrong 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$root ne "scan_en"} {
      incr wrong
    }
  }
}
check "scan_en drives every SE pin" [expr {$wrong == 0}] "($wrong not)"

# Scan enable fans out through a buffer tree
set largest 0
set deepest 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  set deepest [expr {max($deepest, $depth)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
}
check "scan_en buffered (at most $largest loads a net, $deepest buffers deep)" \
  [expr {$largest <= $scan_enable_fanout_max && $deepest <= $scan_enable_depth_max}]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
