# Bump column check

set die_center [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]

# Find an M9 strap of each net under the centre pads
foreach {net_name x} [list VDD $die_center VSS [expr {$die_center - 2.7}]] {
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
          [ord::dbu_to_microns [$box xMin]] <= $x - 0.8 && [ord::dbu_to_microns [$box xMax]] >= $x + 0.8} {
        set found 1
      }
    }
  }
  if {!$found} {
    flow_fail "no $net_name M9 strap under the bump column at x = $x"
  }
}
