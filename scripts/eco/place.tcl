# ECO placement of the new cells

source [file join [file dirname [info script]] eco_setup.tcl]
set start [clock seconds]

# Take the fillers out, so that the new cells find room
remove_fillers

# Put each new cell at the centre of the placed pins it connects to
# New cells that feed each other take their places in turn, so the pass runs a few times.
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set fresh {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $added_cells {
    set inst [eco_inst $name]
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      continue
    }
    dict set fresh $name $centre
  }
  dict for {name centre} $fresh {
    dict set placed $name $centre
  }
}
foreach name $added_cells {
  if {![dict exists $fresh $name]} {
    flow_fail "new cell $name connects to nothing placed"
  }
  set inst [eco_inst $name]
  lassign [dict get $fresh $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
legalize_only $added_cells
check_placement

estimate_parasitics -placement
report_corners place
check_places
write_db $out_dir/place.odb
save_touched
puts "ECO place: run time [expr {[clock seconds] - $start}] s"
