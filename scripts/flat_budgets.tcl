# Time that the top takes of each partition port's crossing, from flat timing
#
# For each group of partition ports, over the four copies and every bit, the
# latest data arrival at the first cell inside the partition (input ports), or
# the earliest required time at the last cell inside it (output ports), counted
# from the copy's mean register clock arrival. That is the external delay that
# the partition's constraints must allow for the slice as built: an input delay
# equal to the arrival, an output delay equal to period - uncertainty - the
# required time. The check fails where it cannot read a figure.

set check_name flat_budgets
source [file join [file dirname [info script]] flat_setup.tcl]

set period [get_property [get_clocks clk] period]
set uncertainty 35.0
set report_path $::env(OUT_DIR)/flat_budgets_${corner}_$mode.rpt

# Mean clock arrival at each copy's registers, as the partition's constraints count it
set mean {}
foreach partition $partitions {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match $partition/* [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count < 1000} {
    flat_fail "$partition: only $count register clock pins with an arrival"
  }
  dict set mean $partition [expr {$sum / $count}]
  puts [format "%s: %s mean register clock arrival %.1f ps over %d pins" $check_name $partition [dict get $mean $partition] $count]
}

set groups {
  in in_data {in_data[*]}
  in in_valid in_valid
  in rst_n rst_n
  in ing_ {ing_start ing_op[*] ing_sel[*]}
  in egr_ {egr_start egr_sel[*] egr_mask[*]}
  in mid_data {mid_data[*]}
  in fill {fill[*]}
  out out_ {out_valid out_data[*]}
  out xbar_data {xbar_data[*]}
  out collision collision
}

set report [open $report_path w]
puts $report "Top's share of each partition port's crossing, $corner corner, $mode mode, period $period ps"
puts $report "netlists $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)"
puts $report "parasitics $::env(PARTITION_SPEF) $::env(TOP_SPEF)"
puts $report [format "%-10s %-4s %12s %-40s %10s" group dir "external ps" "worst pin" "slack ps"]
foreach {direction name patterns} $groups {
  set worst ""
  set worst_pin ""
  set worst_slack ""
  foreach partition $partitions {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $partition/$pattern]
    }
    if {[llength $pins] == 0} {
      flat_fail "no pins $partition/$patterns"
    }
    foreach pin $pins {
      # The copy's own net behind the port: its loads (inputs) or its driver (outputs)
      set net [get_nets -quiet [get_full_name $pin]]
      if {[llength $net] != 1} {
        flat_fail "no net inside the partition behind [get_full_name $pin]"
      }
      set value ""
      set slack ""
      foreach leaf [get_pins -of_objects $net] {
        if {[$leaf is_hierarchical]} {
          continue
        }
        set leaf_direction [get_property $leaf direction]
        if {($direction eq "in" && $leaf_direction ne "input") || ($direction eq "out" && $leaf_direction ne "output")} {
          continue
        }
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_max_$edge]
          set edge_slack [get_property $leaf slack_max_$edge]
          if {![string is double -strict $arrival] || ![string is double -strict $edge_slack]} {
            continue
          }
          if {$direction eq "in"} {
            set edge_value [expr {$arrival - [dict get $mean $partition]}]
          } else {
            set edge_value [expr {$period + [dict get $mean $partition] - $uncertainty - ($arrival + $edge_slack)}]
          }
          if {$value eq "" || $edge_value > $value} {
            set value $edge_value
          }
          if {$slack eq "" || $edge_slack < $slack} {
            set slack $edge_slack
          }
        }
      }
      if {$value eq ""} {
        continue
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
  }
  if {$worst eq ""} {
    flat_fail "no timed path through $name"
  }
  set line [format "%-10s %-4s %12.1f %-40s %10.1f" $name $direction $worst $worst_pin $worst_slack]
  puts $report $line
  puts "$check_name: $corner $mode: $line"
}
close $report
puts "$check_name: report $report_path"
puts "$check_name: $corner corner, $mode mode passed"
