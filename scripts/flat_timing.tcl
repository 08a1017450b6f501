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

# Keep the worst paths of each side
set prefix $::env(OUT_DIR)/flat_timing_${corner}_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

if {[llength $failures] > 0} {
  flat_fail "$corner corner, $mode mode: [join $failures {, }]"
}
puts "$check_name: $corner corner, $mode mode passed"
