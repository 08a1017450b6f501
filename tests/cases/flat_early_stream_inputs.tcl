# Early stream inputs
# Sourced by the flat timing check through FLAT_EXTRA, with an empty pending list. It
# moves the stream inputs' earliest arrival so that their worst hold lands at 5 ps,
# which meets hold but not the 10 ps floor of the plan.

if {$::mode ne "func"} {
  return
}
set stream_inputs [get_ports {stream_in_valid stream_in_data[*]}]
set paths [find_timing_paths -from $stream_inputs -path_delay min -group_path_count 1]
if {[llength $paths] != 1} {
  puts "Damage: no hold path from the stream inputs"
  exit 1
}
set shift [expr {[get_property [lindex $paths 0] slack] - 5.0}]
set_input_delay {*}$::clk_outside -min [expr {-$shift}] $stream_inputs
puts [format "Damage: stream inputs arrive %.1f ps earlier" $shift]
