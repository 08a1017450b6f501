# Slice pins

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc place_row {names layer edge start pitch} {
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      west  {set location [list 0 $offset]}
      east  {set location [list $::width $offset]}
      south {set location [list $offset 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Stream ports in lane order, lane 0 at the south
# Each lane group stands level with its partition's stream pins. Those of the
# mirrored partitions run the other way, and the west and east strips re-order them.
set side_pitch [expr {max(0.048, floor(($partition_height - 2 * $core_margin_y) / 257 / 0.048) * 0.048)}]
set side_start [expr {$partition_height / 2 - 127 * $side_pitch}]
foreach name $partitions y $partition_y group {0 1 2 3} {
  set stream_in {}
  set stream_out {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend stream_in "stream_in_data\[[expr {256 * $group + $bit}]\]"
    lappend stream_out "stream_out_data\[[expr {256 * $group + $bit}]\]"
  }
  place_row $stream_in M4 west [expr {$y + $side_start}] $side_pitch
  place_row $stream_out M4 east [expr {$y + $side_start}] $side_pitch
}

# Valid bits
# stream_out_valid comes from u_group0 and leaves below lane 0. stream_in_valid
# feeds all four partitions and enters at the band beside the clock.
set band_center [expr {($band_bottom + $band_top) / 2}]
place_pin -pin_name stream_out_valid -layer M4 \
  -location [list $width [expr {$strip_width + $side_start - $side_pitch}]] -force_to_die_boundary
place_pin -pin_name stream_in_valid -layer M4 -location [list 0 [expr {$band_center - 1.0}]] -force_to_die_boundary

# Clock on the band's centre line
place_pin -pin_name clk -layer M4 -location [list 0 $band_center] -force_to_die_boundary

# Control ports on the south edge
set south {}
foreach port {rst_n instr_valid} {
  lappend south $port
}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend south "instr_op\[$bit\]"
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend south "instr_pattern\[$bit\]"
}
lappend south scan_en regclk reg_rst_n reg_req reg_write reg_ack
for {set bit 0} {$bit < 12} {incr bit} {
  lappend south "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
set south_pitch 0.48
place_row $south M5 south [expr {$width / 2 - [llength $south] * $south_pitch / 2}] $south_pitch

# Scan ports of chain k below stripe k, on M3 beside the M5 row
for {set chain 0} {$chain < 9} {incr chain} {
  set center [expr {($chain + 0.5) * $width / 9}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M3 south $center 0.288
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    flow_fail "port [$bterm getName] has no pin"
  }
}
