# ECO timing repair on extracted wires

source [file join [file dirname [info script]] eco_setup.tcl]
set start [clock seconds]
set eco_cells [concat [read_list $::env(ADDED_CELLS)] [read_list $::env(REPAIR_CELLS)]]

proc report_new_logic {label} {
  foreach scene {slow fast} {
    foreach delay {max min} {
      puts "ECO worst $delay path through the new logic at $scene, $label:"
      report_checks -path_delay $delay -scenes $scene -through [get_cells eco_*] -format end -digits 1
    }
  }
  report_checks -path_delay max -scenes slow -through [get_cells eco_*] -fields {slew cap fanout} -digits 1 \
    > $::out_dir/new_logic_$label.rpt
}

# Time both corners on extracted wires
extract_routed_wires $out_dir/routed.spef
report_corners routed
report_new_logic routed

# Repair misses on the new logic, and route again what the repair changed
set masters {}
foreach name $eco_cells {
  dict set masters $name [[[eco_inst $name] getMaster] getName]
}
set repair_before $touched_nets
set touched_nets {}
set added [repair_new_logic $eco_cells $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
lappend added {*}[pad_scan_inputs $eco_cells $::env(HOLD_MARGIN)]
set resized {}
foreach name $eco_cells {
  if {[[[eco_inst $name] getMaster] getName] ne [dict get $masters $name]} {
    lappend resized $name
  }
}
set unwired [unwired_nets]
puts "ECO repair: [llength $added] cells added and [llength $resized] resized on extracted wires, [llength $unwired] nets left without wires"
if {[llength $added] + [llength $resized] + [llength $unwired] > 0} {
  foreach name $resized {
    touch_inst [eco_inst $name]
  }
  remove_fillers
  legalize_only [concat $eco_cells $added]
  route_touched [lsort -unique $touched_nets] repair
  filler_placement $fillers
  global_connect
  check_placement
  extract_routed_wires $out_dir/repaired.spef
  report_corners repaired
  report_new_logic repaired
}
write_list $out_dir/repair_cells.txt [concat [read_list $::env(REPAIR_CELLS)] $added]
set touched_nets [concat $repair_before $touched_nets]
check_places
write_db $out_dir/repair.odb
save_touched
puts "ECO repair: run time [expr {[clock seconds] - $start}] s"
