# ECO patch of the changed cones

source [file join [file dirname [info script]] eco_setup.tcl]
set start [clock seconds]

proc make_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    flow_fail "cell $name is already in the layout"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added_cells $name
  return $inst
}

proc layout_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "no net $name in the layout"
  }
  lappend ::touched_nets $name
  return $net
}

# Take the copy of a buffered net whose driver lies nearest to a released cell
# Without a cell, or with one copy, the copy nearest to the source is taken.
proc layout_net_near {root args} {
  set chosen [lindex $args 0]
  set inst [expr {$root eq "" ? "NULL" : [$::block findInst $root]}]
  if {$inst ne "NULL" && [llength $args] > 1} {
    lassign [$inst getLocation] x y
    set best ""
    foreach name $args {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $name
      }
    }
  }
  return [layout_net $chosen]
}

proc reconnect_data {name net} {
  set data [[eco_inst $name] findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect $net
  lappend ::old_nets $old
  lappend ::touched_nets [$old getName]
  lappend ::changed_registers $name
}

# Remove a gate that drives nothing, and then the gates that fed only it
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|DLL|ICG)} $master] || [[$inst getMaster] getType] ne "CORE"} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      lappend ::touched_nets [[$iterm getNet] getName]
    }
  }
  lappend ::removed_cells "[$inst getName] $master"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

# Copy the cones
set added_cells {}
set old_nets {}
set changed_registers {}
set removed_cells {}
source $::env(PATCH_TCL)
foreach name $added_cells {
  touch_inst [eco_inst $name]
}

# Clock the new flops from the changed registers' leaf until the scan step picks theirs
set leaf [[[eco_inst [lindex $changed_registers 0]] findITerm CLK] getNet]
foreach name $added_cells {
  set clock [[eco_inst $name] findITerm CLK]
  if {$clock ne "NULL"} {
    $clock connect $leaf
  }
}

# Sweep the old cones
foreach net $old_nets {
  sweep $net
}
set live {}
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend live $name
  }
}
set touched_nets $live

puts "ECO patch: [llength $changed_registers] changed registers: [join $changed_registers {, }]"
puts "ECO patch: [llength $added_cells] cells added, [llength $removed_cells] cells removed"
write_list $out_dir/added_cells.txt $added_cells
write_list $out_dir/removed_cells.txt $removed_cells
write_list $out_dir/changed_registers.txt $changed_registers
save_touched
check_places
write_db $out_dir/patch.odb
puts "ECO patch: run time [expr {[clock seconds] - $start}] s"
