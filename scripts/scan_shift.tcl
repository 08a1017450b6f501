# Scan shift check of a routed netlist

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

proc check_fail {message} {
  puts "scan_shift: FAIL: $message"
  exit 1
}

# Read the views and link the level flat
# A partition copy of the slice comes from the partition's own netlist, so the
# chains are traced and shifted through every copy.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    check_fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]
puts "scan_shift: $level linked from $::env(NETLISTS), [llength [$block getInsts]] cells"

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Find the scan loads that a net reaches through buffers and inverters
# Each result lists the kind of load (pin or port), the SI or lockup D pin or the
# scan_out port, and the numbers of inverters and buffers passed.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions buffers
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list pin $iterm $inversions $buffers]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list pin $iterm $inversions $buffers]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions [expr {$buffers + 1}]]
        }
      } elseif {[regexp {^INV} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + 1}] $buffers]
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return "none"
}

proc load_name {kind load} {
  if {$kind eq "port"} {
    return "port [$load getName]"
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Count the scan flops of the level
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]]} {
    incr scan_flops
  }
}

# Trace every chain from its scan_in port to its scan_out port
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  check_fail "$level has no scan_in port"
}

set traced 0
set failures {}
set table {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inverters 0
  set buffers 0
  set clocks {}
  set last "port scan_in\[$chain\]"
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      lappend failures "chain $chain breaks after $last: no net"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      lappend failures "chain $chain breaks after $last: its net [$net getName] reaches no scan input"
      break
    }
    if {[llength $loads] > 1} {
      lappend failures "chain $chain forks after $last into [join [lmap load $loads {load_name {*}[lrange $load 0 1]}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind load path_inversions path_buffers
    incr inverters $path_inversions
    incr buffers $path_buffers
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at [$load getName]"
      }
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    lappend clocks [clock_port [$inst findITerm CLK]]
    if {[string match SDFH* [master_of $inst]]} {
      incr flops
      incr inverters
      set net [[$inst findITerm QN] getNet]
    } else {
      incr latches
      set net [[$inst findITerm Q] getNet]
    }
    set last [$inst getName]
    if {$flops + $latches > 100000} {
      lappend failures "chain $chain does not end"
      break
    }
  }
  incr traced $flops
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend failures "chain $chain shifts on the clocks $clocks"
  }
  set invert [expr {$inverters % 2}]
  puts [format "scan_shift: chain %d: %d flops, %d lockup latches, %d buffers and %d inverters between them, clock %s, output %s" \
          $chain $flops $latches $buffers [expr {$inverters - $flops}] [join $clocks /] [expr {$invert ? "inverted" : "true"}]]
  lappend table [list $chain $flops $invert [lindex $clocks 0]]
}
puts "scan_shift: $traced of $scan_flops scan flops on the [llength $chains] chains"
if {$traced != $scan_flops} {
  lappend failures "[expr {$scan_flops - $traced}] scan flops lie on no chain"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan_shift: FAIL: $failure"
  }
  exit 1
}

# Write the chain table for the testbench
set lengths [lmap row $table {lindex $row 1}]
set max_length [tcl::mathfunc::max {*}$lengths]
set header [open $out_dir/chains.svh w]
puts $header "// Scan chains of $level, written by scripts/scan_shift.tcl"
puts $header "`define SCAN_DUT $level"
if {$level eq "sxm_slice"} {
  puts $header "`define SCAN_REGCLK"
}
puts $header "localparam int CHAINS = [llength $table];"
puts $header "localparam int MAX_LENGTH = $max_length;"
puts $header "localparam int PATTERN_BITS = $::env(PATTERN_BITS);"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERT \[CHAINS\] = '{[join [lmap row $table {lindex $row 2}] {, }]};"
close $header

# Write the file list and shift the chains
set files [open $out_dir/files.f w]
puts $files "+incdir+[file normalize $out_dir]"
foreach file [concat $::env(CELL_MODELS) $::env(MODEL_FILES) $::env(NETLISTS) $::env(BENCH)] {
  puts $files [file normalize $file]
}
close $files
puts "scan_shift: simulating [llength $table] chains of up to $max_length flops"
set start [clock seconds]
set status [catch {exec -ignorestderr timeout $::env(SIM_TIMEOUT) {*}$::env(SCAN_SIM) $out_dir/files.f \
                     > $out_dir/simulation.log 2>@1} message]
puts "scan_shift: simulation ended after [expr {[clock seconds] - $start}] s"

# Read the verdict of the testbench
set log [open $out_dir/simulation.log]
set results 0
set verdict ""
while {[gets $log line] >= 0} {
  if {[regexp {^scan_shift: chain [0-9]+: length} $line]} {
    puts $line
    incr results
  } elseif {[regexp {^scan_shift: chain [0-9]+ cycle} $line]} {
    puts $line
  } elseif {[regexp {^SCAN (PASS|FAIL)} $line -> verdict]} {
    puts $line
  }
}
close $log
if {$status != 0} {
  check_fail "the simulator ended with an error, see $out_dir/simulation.log"
}
if {$results != [llength $table] || $verdict eq ""} {
  check_fail "the testbench reported $results of [llength $table] chains and no verdict, see $out_dir/simulation.log"
}
if {$verdict ne "PASS"} {
  check_fail "a chain did not shift its pattern intact"
}
puts "scan_shift: $level passed, [llength $table] chains of $lengths flops"
