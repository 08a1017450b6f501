# Slice abstract views

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

if {$::env(VIEW) eq "lef"} {

  # Write the abstract with every used layer blocked
  set raw_lef $out_dir/sxm_slice_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Collect the supply straps on M8 and M9
  # The column's grid and bumps land on them, so they become the supply pins and
  # both layers stay open between them.
  set supply_layers {M8 M9}
  foreach net_name {VDD VSS} {
    set shapes($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $supply_layers} {
          lappend shapes($net_name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $shapes($net_name)]} {
      flow_fail "$net_name has no strap on M8 or M9"
    }
    puts "Slice views: $net_name has [llength $shapes($net_name)] straps on M8 and M9"
  }

  proc microns {values} {
    lmap value $values {string trimright [string trimright [format %.3f [ord::dbu_to_microns $value]] 0] .}
  }

  proc supply_pin {name use shapes} {
    set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer {M8 M9} {
      set boxes [lsearch -all -inline -index 0 $shapes $layer]
      if {![llength $boxes]} {
        continue
      }
      lappend lines "      LAYER $layer ;"
      foreach box [lsort -integer -index 1 [lsort -integer -index 2 $boxes]] {
        lappend lines "        RECT  [join [microns [lrange $box 1 4]]] ;"
      }
    }
    lappend lines "    END" "  END $name"
    return $lines
  }

  # Replace the supply pins and block M1 to M7 only
  # The implant layers keep the tool's obstructions.
  set die [$block getDieArea]
  set die_box [join [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]
  set source [open $raw_lef]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set written {}
  set skip ""
  set in_obs 0
  foreach line $lines {
    if {$skip ne ""} {
      if {$line eq "  END $skip"} {
        set skip ""
      }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
      set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
      lappend kept {*}[supply_pin $net_name $use $shapes($net_name)]
      lappend written $net_name
      set skip $net_name
      continue
    }
    if {$line eq "  OBS"} {
      foreach net_name {VDD VSS} use {POWER GROUND} {
        if {$net_name ni $written} {
          lappend kept {*}[supply_pin $net_name $use $shapes($net_name)]
        }
      }
      set in_obs 1
      set obs_layer ""
      lappend kept $line
      continue
    }
    if {$in_obs} {
      if {$line eq "  END"} {
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
          lappend kept "    LAYER $layer ;" "     RECT  $die_box ;"
        }
        set in_obs 0
        lappend kept $line
        continue
      }
      regexp {^\s*LAYER (\S+) ;} $line -> obs_layer
      if {[string match M* $obs_layer]} {
        continue
      }
    }
    lappend kept $line
  }
  set sink [open $out_dir/sxm_slice.lef w]
  puts -nonewline $sink [join $kept "\n"]
  close $sink
  file delete $raw_lef
  puts "Slice views: wrote $out_dir/sxm_slice.lef"

} else {

  # Drop the driving cells from the constraints
  # They name a cell of one library, and the model would count that cell into every arc.
  set source [open $::env(SDC_FILE)]
  set view_sdc $out_dir/sxm_slice_$corner.sdc
  set sink [open $view_sdc w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $sink $line
    }
  }
  close $source
  close $sink

  # Time the routed slice on its tree and its extracted wires
  # The port budgets then count from the registers' mean clock arrival, as at sign-off.
  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $platform_dir/setRC.tcl
  run_hooks views
  extract_routed_wires $out_dir/sxm_slice_$corner.spef

  # Report the registers' mean clock arrival
  # The model's arcs count from the clock port, and the port budgets from this arrival.
  foreach clock {clk regclk} {
    puts [format "Slice views: %s reaches its registers %.1f ps after the port on average" \
      $clock [mean_clock_arrival $clock]]
  }

  write_timing_model -library_name sxm_slice_$corner \
    -cell_name sxm_slice $out_dir/sxm_slice_$corner.lib
  puts "Slice views: wrote $out_dir/sxm_slice_$corner.lib"
}
