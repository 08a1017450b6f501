# Flat timing of the slice by path class
#
# Worst slack, total negative slack and failing endpoints of each class of path,
# with the three worst paths of each failing class read stage by stage. The
# classes: inside a partition, partition to band, band to partition, inside the
# top, the pattern macros, and the stream, instruction and register ports.
# Both sides are reported. The check fails on a class with a failing endpoint,
# and where it cannot read a figure.

set check_name flat_classes
source [file join [file dirname [info script]] flat_setup.tcl]

set prefix $::env(OUT_DIR)/flat_classes_${corner}_$mode

# Registers and macros of each part of the slice
set partition_registers {}
set top_registers {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[regexp {^u_group[0-3]/} $name]} {
    lappend partition_registers $cell
  } elseif {![string match fakeram7* [get_property $cell ref_name]]} {
    lappend top_registers $cell
  }
}
set pattern_macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_64x256"]
set staging_macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_64x64"]
set partition_starts [concat $partition_registers $staging_macros]
if {[llength $partition_registers] < 1000 || [llength $top_registers] < 1000 || [llength $pattern_macros] < 1 ||
    [llength $staging_macros] < 1} {
  flat_fail "register sets not found: [llength $partition_registers] partition, [llength $top_registers] top,\
    [llength $pattern_macros] pattern macros, [llength $staging_macros] staging macros"
}
puts "$check_name: [llength $partition_registers] partition registers, [llength $staging_macros] staging macros,\
  [llength $top_registers] top registers, [llength $pattern_macros] pattern macros"

set stream_in [get_ports {stream_in_valid stream_in_data[*]}]
set stream_out [get_ports {stream_out_valid stream_out_data[*]}]
set instr_in [get_ports {instr_valid instr_op[*] instr_pattern[*] rst_n}]
set reg_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]

# Class name, then the from and to arguments of its paths
# A path within one partition copy counts once per copy, so each copy is its own query.
set classes {}
foreach partition {u_group0 u_group1 u_group2 u_group3} {
  set cells {}
  foreach cell $partition_starts {
    if {[string match $partition/* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  lappend classes [list partition_internal $cells $cells]
}
lappend classes [list partition_to_band $partition_starts $top_registers]
lappend classes [list band_to_partition $top_registers $partition_starts]
lappend classes [list top_internal $top_registers $top_registers]
lappend classes [list pattern_macro_out $pattern_macros [concat $top_registers $partition_starts]]
lappend classes [list pattern_macro_in [concat $top_registers $partition_starts] $pattern_macros]
lappend classes [list stream_in $stream_in {}]
lappend classes [list stream_out {} $stream_out]
lappend classes [list instruction_in $instr_in {}]
lappend classes [list register_in $reg_in {}]
lappend classes [list register_out {} $reg_out]

# Timing paths of one class: every failing endpoint's worst path, or the worst path if none fails
proc class_paths {from to side slack_max} {
  set arguments [list -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {$slack_max ne ""} {
    lappend arguments -slack_max $slack_max
  } else {
    set arguments [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $from] > 0} {
    lappend arguments -from $from
  }
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  return [find_timing_paths {*}$arguments]
}

# One line a stage: pin, cell, Vt, fanout, wire and cell delay, arrival
proc path_stages {path} {
  set text ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set cell_name ""
    set vt ""
    set fanout ""
    if {![sta::Pin_is_top_level_port $pin]} {
      set instance [$pin instance]
      set cell_name [get_name [$instance liberty_cell]]
      regexp {_ASAP7_75t_([RLS])} $cell_name -> vt
      set vt [dict get {R RVT L LVT S SLVT "" ""} $vt]
      if {$vt eq "" && [string match fake* $cell_name]} {
        set vt macro
      }
    }
    if {[$pin is_driver]} {
      set net [$pin net]
      if {$net ne "NULL"} {
        set fanout [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] + \
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
    }
    set delta [expr {$arrival - $previous_arrival}]
    set kind [expr {[$pin is_driver] ? "cell" : "wire"}]
    append text [format "    %-9.1f %+7.1f %-4s %-60s %-26s %-5s %s\n" $arrival $delta $kind $name $cell_name $vt $fanout]
    set previous_arrival $arrival
  }
  return $text
}

# A path written out: its class, ends, stages and the clock arrivals at both registers
proc path_text {key slack path} {
  set side [lindex $key 1]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  set text "\n"
  append text [format "%s: slack %.1f ps, %s -> %s\n" $key $slack [get_full_name $start] [get_full_name $end]]
  append text [format "    startpoint arrival %.1f ps, required %.1f ps\n" $launch [get_property $path required]]
  append text "    arrival   delta   kind pin                                                          cell                       Vt    fanout\n"
  append text [path_stages $path]
  append text [format "    clock arrival at the launching register %s, at the capturing register %s\n" \
    [clock_arrival $start [expr {$side eq "setup" ? "max" : "min"}]] \
    [clock_arrival $end [expr {$side eq "setup" ? "min" : "max"}]]]
  return $text
}

# Clock arrival at the clock pin of the register or macro that holds a pin, or "port"
proc clock_arrival {pin side} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port"
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input" && [llength [get_property $other clocks]] > 0} {
      set arrival [get_property $other arrival_${side}_rise]
      if {[string is double -strict $arrival]} {
        return [format "%.1f ps (%s)" $arrival [get_property $other lib_pin_name]]
      }
    }
  }
  return "unknown"
}

set rows {}
set failures 0
set report [open ${prefix}.rpt w]
puts $report "Flat timing by path class, $corner corner, $mode mode, from $::env(SDC_FILE)"
puts $report "netlists $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)"
puts $report "parasitics $::env(PARTITION_SPEF) $::env(TOP_SPEF)"
set merged [dict create]
foreach class $classes {
  lassign $class name from to
  foreach side {max min} label {setup hold} {
    set failing [class_paths $from $to $side 0.0]
    set worst_paths $failing
    if {[llength $failing] == 0} {
      set worst_paths [class_paths $from $to $side ""]
    }
    set key "$name $label"
    if {![dict exists $merged $key]} {
      dict set merged $key [dict create worst "" tns 0.0 count 0 paths {}]
    }
    set entry [dict get $merged $key]
    foreach path $failing {
      set slack [get_property $path slack]
      dict set entry tns [expr {[dict get $entry tns] + $slack}]
      dict incr entry count
    }
    # Path objects last only until the next search, so each is written out at once
    foreach path [lrange $worst_paths 0 2] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        flat_fail "$key: unreadable slack '$slack'"
      }
      if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
      }
      dict lappend entry paths [list $slack [path_text $key $slack $path]]
    }
    dict set merged $key $entry
  }
}

set failed_classes {}
puts $report ""
puts $report [format "%-20s %-6s %10s %12s %8s" class side "WNS ps" "TNS ps" failing]
dict for {key entry} $merged {
  lassign $key name label
  if {[dict get $entry worst] eq ""} {
    set line [format "%-20s %-6s %10s %12s %8s" $name $label "no path" "" ""]
  } else {
    set line [format "%-20s %-6s %10.1f %12.1f %8d" $name $label [dict get $entry worst] \
      [dict get $entry tns] [dict get $entry count]]
  }
  puts $report $line
  puts "$check_name: $corner $mode: $line"
  if {[dict get $entry count] > 0} {
    lappend failed_classes [format "%s %s WNS %.1f ps" $name $label [dict get $entry worst]]
  }
}

# The three worst paths of each class, stage by stage
dict for {key entry} $merged {
  foreach item [lrange [lsort -real -index 0 [dict get $entry paths]] 0 2] {
    puts -nonewline $report [lindex $item 1]
  }
}
close $report
puts "$check_name: report $prefix.rpt"
if {[llength $failed_classes] > 0} {
  flat_fail "$corner corner, $mode mode: [join $failed_classes {, }]"
}
puts "$check_name: $corner corner, $mode mode passed"
