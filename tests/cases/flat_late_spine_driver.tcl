# Late spine driver of one partition copy
# Sourced by the clock check through FLAT_EXTRA, with an empty pending list. It holds
# the driver of u_group2's clock pin 15 ps slower than timed, which stays inside every
# limit but spreads the partition clock pins over their 10 ps budget.

set driver [get_cells clk_u_group2_driver]
if {[llength $driver] != 1} {
  puts "Damage: no spine driver clk_u_group2_driver"
  exit 1
}
set from [get_pins clk_u_group2_driver/A]
set to [get_pins clk_u_group2_driver/Y]
set delay [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
set_assigned_delay -cell -from $from -to $to [expr {$delay + 15.0}]
puts [format "Damage: clk_u_group2_driver held at %.1f ps, 15 ps over its timed delay" [expr {$delay + 15.0}]]
