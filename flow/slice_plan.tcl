# Slice plan dimensions

set strip_width 10.0
set channel_width 8.0
set slice_aspect 2.5
set partition_utilization 0.48

set site_width 0.054
set row_height 0.27
set core_margin_x 0.54
set core_margin_y 0.54

# Pattern table shape
set pattern_depth $::env(PATTERN_DEPTH)
if {$pattern_depth ne 64 && $pattern_depth ne 128} {
  flow_fail "PATTERN_DEPTH must be 64 or 128, not $pattern_depth"
}
set pattern_master [[ord::get_db] findMaster fakeram7_64x256]
set pattern_width [ord::dbu_to_microns [$pattern_master getWidth]]
set pattern_height [ord::dbu_to_microns [$pattern_master getHeight]]
set pattern_count [expr {7 * $pattern_depth / 64}]
set pattern_per_row [expr {$pattern_depth == 64 ? 4 : 5}]
set pattern_rows [expr {($pattern_count + $pattern_per_row - 1) / $pattern_per_row}]

# Size the band
# The switch strip holds the 32 middle switches (eight registers of a byte each)
# with their select registers, in one row across the band between the macro rows.
# A gap at each partition edge keeps the partitions' M3 and M5 pins reachable.
set switch_strip 22.0
set band_edge_gap 2.0
set band_column_min 8.0
set band_columns [expr {$pattern_per_row / 2 + 1}]
set band_min_height [expr {$pattern_rows * $pattern_height + $switch_strip + 2 * $band_edge_gap}]
set band_min_width [expr {$pattern_per_row * $pattern_width + $band_columns * $band_column_min + 2 * $core_margin_x + $site_width}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Solve the die width
# The die is slice_aspect times as tall as wide, and the four partitions of
# core area partition_area take what the strip, channels and band leave.
proc slice_width {partition_area} {
  global strip_width channel_width slice_aspect band_min_height band_min_width
  set low [expr {2 * $strip_width + 10.0}]
  set high 2000.0
  for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2}]
    set partition_height [expr {$partition_area / ($width - 2 * $strip_width)}]
    set height [expr {$strip_width + 4 * $partition_height + 2 * $channel_width + $band_min_height}]
    if {$slice_aspect * $width < $height} {
      set low $width
    } else {
      set high $width
    }
  }
  return [expr {max($high, $band_min_width)}]
}
