# Slice plan dimensions

# Floorplan targets
set partition_utilization 0.48
set slice_aspect 2.5
set strip_width 10.0
set channel_width 8.0
set macro_keepout 0.5

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Take the site and rows from the kit
# The core margin keeps two rows, so that the rails of the first row pair up with the ring.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
if {$site eq "NULL"} {
  flow_fail "no site asap7sc7p5t in the kit"
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_margin_x [expr {2 * $row_height}]
set core_margin_y [expr {2 * $row_height}]

# Find the grid of whole M3, M5 and M7 tracks
set track_grid_dbu 1
foreach layer {M3 M5 M7} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set a $track_grid_dbu
  set b $pitch
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set track_grid_dbu [expr {$track_grid_dbu * $pitch / $a}]
}
set track_grid [ord::dbu_to_microns $track_grid_dbu]

# Every flop is counted at the area of its scan twin, because the swap follows the outline.
set scan_flop_area [master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]]

# The band concerns the top alone
if {$level ne "sxm_slice"} {
  return
}

# Check the pattern depth
set pattern_depth $::env(PATTERN_DEPTH)
if {$pattern_depth ne 64 && $pattern_depth ne 128} {
  flow_fail "PATTERN_DEPTH must be 64 or 128, not $pattern_depth"
}

# Take the partition size from its abstract
set partition_master [[ord::get_db] findMaster sxm_lane_group]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Count the pattern macros
# One entry holds every partition's select pins and the middle switches' selects, and
# a macro of 2^a words of w bits holds w bits of 2^a entries.
set pattern_master [[ord::get_db] findMaster fakeram7_64x256]
set pattern_width [ord::dbu_to_microns [$pattern_master getWidth]]
set pattern_height [ord::dbu_to_microns [$pattern_master getHeight]]
set address_bits 0
set word_bits 0
foreach mterm [$pattern_master getMTerms] {
  switch -glob [$mterm getName] {
    addr_in* {incr address_bits}
    rd_out* {incr word_bits}
  }
}
set partition_selects 0
foreach mterm [$partition_master getMTerms] {
  if {[regexp {^(ing_sel|egr_sel|egr_mask)\[} [$mterm getName]]} {
    incr partition_selects
  }
}
set middle_selects 0
set middle_registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_middle.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    incr middle_registers
    if {[string match u_middle.switch_select* [$inst getName]]} {
      incr middle_selects
    }
  }
}
set entry_bits [expr {4 * $partition_selects + $middle_selects}]
set macros_per_set [expr {($entry_bits + $word_bits - 1) / $word_bits}]
set pattern_count [expr {$macros_per_set * $pattern_depth / (1 << $address_bits)}]
puts "Band: entries of $entry_bits bits in $pattern_count macros of [expr {1 << $address_bits}] x $word_bits"

# Size the switch strip
# The 32 middle switches stand in one row across the band, each below its partition
# column, so their registers at scan size and their selectors fill the partition's
# width at the partition's utilization. The selectors are the logic between the
# input and output registers.
set selector_area 0.0
set seen {}
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_middle.mid_data* [$inst getName]]} {
    lappend nets [[$inst findITerm D] getNet]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]} {
    continue
  }
  dict set seen [$inst getName] 1
  set selector_area [expr {$selector_area + [master_area $master]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set switch_area [expr {$middle_registers * $scan_flop_area + $selector_area}]
set switch_strip [snap_up [expr {$switch_area / ($partition_width * $partition_utilization)}] [expr {2 * $row_height}]]

# Size the logic columns
# A column faces the pin edges of two macros and holds their read-data registers.
set band_column_min [snap_up [expr {2 * $word_bits * $scan_flop_area / ($pattern_height * $partition_utilization)}] \
  [expr {2 * $site_width}]]

# Leave a gap at each partition edge
# The partitions' M3 pins under a macro jog on M4 to a free column, one track each.
set partition_m3_pins 0
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M3"} {
        incr partition_m3_pins
      }
    }
  }
}
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set band_edge_gap [snap_up [expr {$macro_keepout + $partition_m3_pins * $m4_pitch}] [expr {$row_height / 2}]]

# Choose the macros a row
# Take the fewest that let a die slice_aspect times as tall as wide hold the band
# above the strip, the partitions and their channels. Back-to-back pairs face their
# pins outward, so a row of n macros has n/2 + 1 logic columns.
set fixed_height [expr {$strip_width + 4 * $partition_height + 2 * $channel_width + 2 * $core_margin_y}]
for {set pattern_per_row 2} {$pattern_per_row <= $pattern_count} {incr pattern_per_row} {
  set pattern_rows [expr {($pattern_count + $pattern_per_row - 1) / $pattern_per_row}]
  set band_columns [expr {$pattern_per_row / 2 + 1}]
  set band_min_height [expr {$pattern_rows * $pattern_height + $switch_strip + 2 * $band_edge_gap}]
  set band_min_width [expr {$pattern_per_row * $pattern_width + $band_columns * $band_column_min \
    + 2 * $core_margin_x + $site_width}]
  set die_min_width [expr {max($partition_width + 2 * $strip_width, $band_min_width)}]
  if {$slice_aspect * $die_min_width >= $fixed_height + $band_min_height} {
    break
  }
}
if {$pattern_per_row > $pattern_count} {
  flow_fail "no row length lets a $slice_aspect:1 outline hold $pattern_count pattern macros"
}
puts [format "Band: %d macros a row in %d rows, switch strip %.2f um, columns %.3f um, edge gaps %.2f um" \
  $pattern_per_row $pattern_rows $switch_strip $band_column_min $band_edge_gap]

# Widen the side strips to the band
set side_strip [snap_up [expr {($die_min_width - $partition_width) / 2}] $track_grid]
