# Flat clock insertion and skew of the slice

set check_name clock_check
source [file join [file dirname [info script]] flat_setup.tcl]

# Limits and budgets of the clk tree, in ps
set insertion_limit 595
set skew_limit 100
set budgets {
  top_insertion 250
  pin_skew 10
  partition_insertion 280
  partition_skew 30
  top_offset 10
  slice_skew 50
}

# The two levels' trees scale differently between the corners, so the top registers
# have a wider budget at FF.
if {$corner eq "fast"} {
  dict set budgets top_offset 20
  dict set budgets slice_skew 60
}

# Find the clock pins of every flop, latch and macro
# A staging bank has a read and a write clock, of which only one counts as a register
# clock, so the macros' clock pins are taken from their Liberty.
set sinks {}
set latches 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match DLL* $cell]} {
    incr latches
  }
  if {![string match fake* $cell]} {
    lappend sinks $pin
  }
}
set flops [expr {[llength $sinks] - $latches}]
set macros 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set pins [get_pins -of_objects $macro -filter "is_clock"]
  set expected [expr {[string match fakeregfile* [get_property $macro ref_name]] ? 2 : 1}]
  if {[llength $pins] != $expected} {
    flat_fail "[get_full_name $macro] has [llength $pins] clock pins, expected $expected"
  }
  lappend sinks {*}$pins
  incr macros
}
puts "$check_name: clk reaches [llength $sinks] pins: $flops flops, $latches lockup latches and $macros macros"
if {$macros < 23} {
  flat_fail "found $macros macros, fewer than the 16 staging banks and 7 pattern macros"
}

# The partition clock pin is the input that the partition's net clk reaches first
set entries {}
foreach partition $partitions {
  set pins [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"]
  if {[llength $pins] != 1} {
    flat_fail "$partition/clk reaches [llength $pins] inputs, expected one root buffer"
  }
  dict set entries $partition [lindex $pins 0]
}

proc rise_arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc mean {times} {
  return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$times]] / [llength $times]}]
}

# Measure the tree, late and early arrivals at each pin
proc measure {} {
  set late {}
  set early {}
  set by_partition {}
  set top_times {}
  foreach pin $::sinks {
    set max [rise_arrival $pin max]
    set min [rise_arrival $pin min]
    lappend late $max
    lappend early $min
    set partition [lindex [split [get_full_name $pin] /] 0]
    if {$partition in $::partitions} {
      dict lappend by_partition $partition $max
    } else {
      lappend top_times $max
    }
  }
  set result [dict create \
    insertion_min [tcl::mathfunc::min {*}$early] \
    insertion_max [tcl::mathfunc::max {*}$late] \
    spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]

  # Budgets of each level
  set entry_times {}
  set partition_insertion 0
  set partition_skew 0
  set partition_times {}
  foreach partition $::partitions {
    set entry [rise_arrival [dict get $::entries $partition] max]
    lappend entry_times $entry
    set times [dict get $by_partition $partition]
    lappend partition_times {*}$times
    set partition_insertion [expr {max($partition_insertion, [tcl::mathfunc::max {*}$times] - $entry)}]
    set partition_skew [expr {max($partition_skew, [spread $times])}]
  }
  set partition_mean [mean $partition_times]
  set top_offset [expr {max([tcl::mathfunc::max {*}$top_times] - $partition_mean, $partition_mean - [tcl::mathfunc::min {*}$top_times])}]
  dict set result top_insertion [tcl::mathfunc::max {*}$entry_times]
  dict set result pin_skew [spread $entry_times]
  dict set result partition_insertion $partition_insertion
  dict set result partition_skew $partition_skew
  dict set result top_offset $top_offset
  dict set result slice_skew [dict get $result spread]
  return $result
}

# Measure with the derates of the constraints, then without them
set derated [measure]
unset_timing_derate
set nominal [measure]

# Report against the limits
# The derated skew takes the latest late arrival against the earliest early one over
# every pin, without crediting the shared tree, so it bounds the skew that any setup
# or hold check between flops and macros sees. The timer's own skew report is not
# used, because it also counts the clock gates' enable checks.
set failures {}
puts [format "%-14s %-40s %9s %9s %7s" $check_name "clk, $corner corner (ps)" nominal derated limit]
foreach {key label limit} [list \
  insertion_min "insertion, earliest pin" - \
  insertion_max "insertion, latest pin" $insertion_limit \
  spread "skew, latest late less earliest early" $skew_limit] {
  set values [list [dict get $nominal $key] [dict get $derated $key]]
  puts [format "%-14s %-40s %9.1f %9.1f %7s" $check_name $label {*}$values $limit]
  if {$limit eq "-"} {
    continue
  }
  foreach value $values {
    if {$value > $limit} {
      lappend failures "$label [format %.1f $value] ps over the limit of $limit ps"
    }
  }
}

# Report against the plan's budgets, at nominal
# A figure over its budget fails unless signoff/pending (or PENDING_FILE) lists its
# key, clock_ and the budget's name. A listed figure within its budget is reported,
# so that the row can be removed.
set pending [pending_keys clock_]
foreach {key label} {
  top_insertion "top, clk pin to partition clock pins"
  pin_skew "skew between partition clock pins"
  partition_insertion "partition, clock pin to flops and macros"
  partition_skew "skew within a partition"
  top_offset "top registers and macros from partition mean"
  slice_skew "slice skew"
} {
  set value [dict get $nominal $key]
  set budget [dict get $budgets $key]
  set listed [expr {"clock_$key" in $pending}]
  if {$value > $budget} {
    set verdict [expr {$listed ? "over, pending clock_$key" : "over"}]
    if {!$listed} {
      lappend failures "$label [format %.1f $value] ps over the plan budget of $budget ps (key clock_$key)"
    }
  } else {
    set verdict [expr {$listed ? "within, pending clock_$key" : "within"}]
  }
  puts [format "%-14s %-46s %7.1f budget %4d %s" $check_name $label $value $budget $verdict]
}

# Report the register-port clock
set register_sinks [all_registers -clock [get_clocks regclk] -clock_pins]
set times [lmap pin $register_sinks {rise_arrival $pin max}]
puts [format "%s: regclk, %d pins, insertion %.1f to %.1f ps nominal" $check_name [llength $register_sinks] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "$check_name: FAIL: $corner corner: $failure"
  }
  exit 1
}
puts "$check_name: $corner corner passed"
