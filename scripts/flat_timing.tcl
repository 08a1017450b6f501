# Flat setup and hold timing of the slice

set check_name flat_timing
source [file join [file dirname [info script]] flat_setup.tcl]

# Count clock pins of registers that no rising clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0 || ![string is double -strict [get_property $pin arrival_max_rise]]} {
    incr unclocked
  }
}
puts "$check_name: [llength [all_registers -clock_pins]] register clock pins, $unclocked without a clock"
if {$unclocked > 0} {
  flat_fail "$unclocked register clock pins carry no clock, so their paths go untimed"
}

# Worst and total negative slack of each side
set failures {}
set figures {}
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    flat_fail "no $name slack ($worst, $total)"
  }
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $name $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s WNS %.1f ps" $name $worst]
  }
}
puts "$check_name: $corner $mode: [join $figures {, }]"

# Hold from the stream inputs against the plan's floor
# The stream inputs keep 10 ps of hold in func mode, because a sending slice's own
# tree and wires are not in this session. A miss fails unless signoff/pending (or
# PENDING_FILE) lists flat_stream_hold.
if {$mode eq "func"} {
  set stream_floor 10.0
  set stream_paths [find_timing_paths -from [get_ports {stream_in_valid stream_in_data[*]}] \
    -path_delay min -group_path_count 1]
  if {[llength $stream_paths] != 1} {
    flat_fail "no hold path from the stream inputs"
  }
  set stream_hold [get_property [lindex $stream_paths 0] slack]
  if {![string is double -strict $stream_hold]} {
    flat_fail "no hold slack from the stream inputs ($stream_hold)"
  }
  set listed [expr {"flat_stream_hold" in [pending_keys flat_]}]
  if {$stream_hold < $stream_floor} {
    set verdict [expr {$listed ? "under, pending flat_stream_hold" : "under"}]
    if {!$listed} {
      lappend failures [format "stream input hold %.1f ps under the plan floor of %.0f ps (key flat_stream_hold)" \
        $stream_hold $stream_floor]
    }
  } else {
    set verdict [expr {$listed ? "within, pending flat_stream_hold" : "within"}]
  }
  puts [format "%s: %s %s: stream input hold %.1f ps, floor %.0f ps, %s" $check_name $corner $mode \
    $stream_hold $stream_floor $verdict]
}

# Keep the worst paths of each side
set prefix $::env(OUT_DIR)/flat_timing_${corner}_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

if {[llength $failures] > 0} {
  flat_fail "$corner corner, $mode mode: [join $failures {, }]"
}
puts "$check_name: $corner corner, $mode mode passed"
