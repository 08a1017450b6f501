# Late clock root in one partition copy
# Sourced by the flat checks through FLAT_EXTRA. It holds the root buffer of u_group2's
# tree at 150 ps in every corner, so that the copy's flops are clocked over 100 ps
# after the others: clock_check must fail on skew, flat_timing on hold.

set root [get_cells u_group2/clkbuf_0_clk]
if {[llength $root] != 1} {
  puts "Damage: no root buffer u_group2/clkbuf_0_clk"
  exit 1
}
set_assigned_delay -cell -from [get_pins u_group2/clkbuf_0_clk/A] -to [get_pins u_group2/clkbuf_0_clk/Y] 150
puts "Damage: u_group2/clkbuf_0_clk held at 150 ps"
