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
# stream_in_valid feeds all four partitions and enters at the band beside the clock.
# stream_out_valid leaves at the same height on the east edge, so that it meets the
# east neighbour's stream_in_valid where the slices abut, although u_group0 drives it.
set band_center [expr {($band_bottom + $band_top) / 2}]
place_pin -pin_name stream_out_valid -layer M4 -location [list $width [expr {$band_center - 1.0}]] \
  -force_to_die_boundary
place_pin -pin_name stream_in_valid -layer M4 -location [list 0 [expr {$band_center - 1.0}]] -force_to_die_boundary

# Clock on the band's centre line
place_pin -pin_name clk -layer M4 -location [list 0 $band_center] -force_to_die_boundary

# Control ports on the south edge
# The instruction port and the core reset enter below the west strip, straight under
# their registers at the band's south-west corner, so that repeaters can stand the whole
# way up. Their 640 ps input budget leaves the least for wire. The register port, whose
# logic also settles at the west end of the band and whose budget is 4 ns, follows east
# of them under u_group0.
set instruction {instr_valid}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend instruction "instr_op\[$bit\]"
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend instruction "instr_pattern\[$bit\]"
}
lappend instruction rst_n scan_en
set register_port {regclk reg_rst_n reg_req reg_write reg_ack}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend register_port "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend register_port "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
set south_pitch 0.48
set instruction_start [expr {$side_strip - [llength $instruction] * $south_pitch}]
place_row $instruction M5 south $instruction_start $south_pitch
set register_start [expr {$side_strip + $south_pitch}]
place_row $register_port M5 south $register_start $south_pitch

# Scan ports of chains 0 to 7 below u_group0's own, which end them
# Chain 8 shifts on regclk and enters beside the register port.
set group0_x [lindex [[$block findInst u_group0] getLocation] 0]
for {set chain 0} {$chain < 8} {incr chain} {
  set mterm [$partition_master findMTerm "scan_out\[$chain\]"]
  set pin_box [[lindex [$mterm getMPins] 0] getBBox]
  set x [expr {[ord::dbu_to_microns [expr {$group0_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
  place_row [list "scan_out\[$chain\]" "scan_in\[$chain\]"] M3 south $x 0.288
}
place_row [list "scan_in\[8\]" "scan_out\[8\]"] M3 south [expr {$register_start + [llength $register_port] * $south_pitch}] 0.288

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    flow_fail "port [$bterm getName] has no pin"
  }
}
