# Clock offsets of the released slice's top leaves, flat, at one corner
# The ECO's clock step hangs each new flop on a clk leaf of the top whose sinks stay
# within the plan's budget for the top registers. This session gives, for each leaf net
# of the top, its sinks' latest clock arrival less the partitions' mean, lowest and
# highest, nominal as the clock check measures them. It writes leaf_CORNER.tsv: net,
# sinks, lowest and highest offset in ps.

set check_name leaf_offsets
source [file join [file dirname [info script]] .. flat_setup.tcl]
unset_timing_derate

proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Clock pins of the flops, latches and macros on clk
set pins [get_pins [all_registers -clock [get_clocks clk] -clock_pins]]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    lappend pins $pin
  }
}
set partition_times {}
set leaves {}
foreach pin [lsort -unique $pins] {
  set name [get_full_name $pin]
  set time [late_arrival $pin]
  if {[lindex [split $name /] 0] in $partitions} {
    lappend partition_times $time
  } else {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
  }
}
if {[llength $partition_times] == 0 || [dict size $leaves] == 0} {
  flat_fail "found [llength $partition_times] partition clock pins and [dict size $leaves] top leaves"
}
set mean [expr {[tcl::mathop::+ {*}$partition_times] / double([llength $partition_times])}]

set lowest 1e9
set highest -1e9
set table [open [file join $::env(OUT_DIR) leaf_$corner.tsv] w]
puts $table "# net\tsinks\tlowest_ps\thighest_ps ($corner corner, nominal, from the partitions' mean of [format %.1f $mean] ps)"
dict for {net times} $leaves {
  set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
  set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  set lowest [expr {min($lowest, $low)}]
  set highest [expr {max($highest, $high)}]
  puts $table [format "%s\t%d\t%.2f\t%.2f" $net [llength $times] $low $high]
}
close $table
puts [format "%s: %s corner passed, %d top leaves, offsets %.1f to %.1f ps from the partitions' mean of %.1f ps" \
  $check_name $corner [dict size $leaves] $lowest $highest $mean]
