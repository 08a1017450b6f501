# Partition pins

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc pin_pitch {span count track} {
  return [expr {max($track, floor($span / $count / $track) * $track)}]
}

proc place_column {names layer edge start pitch} {
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      west  {set location [list 0 $offset]}
      east  {set location [list $::width $offset]}
      north {set location [list $offset $::height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Stream ports in lane order
# Lane 0 is at the south end, and the valid bit sits below it. The pins are on
# M6, which runs over the bank stacks at both ends.
set stream_in [list in_valid]
set stream_out [list out_valid]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend stream_in "in_data\[$bit\]"
  lappend stream_out "out_data\[$bit\]"
}
set side_pitch [pin_pitch [expr {$core_top - $core_bottom}] 257 0.064]
set side_start [expr {($core_bottom + $core_top) / 2 - 128 * $side_pitch}]
place_column $stream_in M6 west $side_start $side_pitch
place_column $stream_out M6 east $side_start $side_pitch

# Crossing pins of middle switch m at its x
# Each column holds byte m of xbar_data and mid_data and the selects of lane m.
set column_width [expr {$width / 32}]
set column_pitch [pin_pitch [expr {0.85 * $column_width}] 27 0.048]
for {set m 0} {$m < 32} {incr m} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "xbar_data\[[expr {8 * $m + $bit}]\]"
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names "ing_sel\[[expr {5 * $m + $bit}]\]"
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names "egr_sel\[[expr {5 * $m + $bit}]\]"
  }
  lappend names "egr_mask\[$m\]"
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "mid_data\[[expr {8 * $m + $bit}]\]"
  }
  set center [expr {($m + 0.5) * $column_width}]
  place_column $names M5 north [expr {$center - 13 * $column_pitch}] $column_pitch
}

# Clock between the middle columns
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# Controls beside the clock on M3
set controls [list rst_n scan_en ing_start ing_op\[0\] ing_op\[1\] egr_start collision]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend controls "fill\[$bit\]"
}
set control_pitch 0.144
place_column $controls M3 north [expr {$width / 2 - [llength $controls] * $control_pitch / 2}] $control_pitch

# Scan ports at their chain's stripe
for {set chain 0} {$chain < 8} {incr chain} {
  set center [expr {($chain + 0.5) * $width / 8}]
  place_column [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M3 north $center 0.288
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    flow_fail "port [$bterm getName] has no pin"
  }
}
