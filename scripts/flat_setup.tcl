# Flat timing session of the slice

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
set partitions {u_group0 u_group1 u_group2 u_group3}

proc flat_fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

# Keys of the project's own rows in signoff/pending, or in PENDING_FILE, that start with a prefix
proc pending_keys {prefix} {
  set path signoff/pending
  if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} {
    set path $::env(PENDING_FILE)
  }
  set keys {}
  if {[file exists $path]} {
    set pending_file [open $path]
    while {[gets $pending_file line] >= 0} {
      if {[regexp {^\s*(\w+)\s} $line -> key] && [string match ${prefix}* $key]} {
        lappend keys $key
      }
    }
    close $pending_file
  }
  return $keys
}

# Print a report into a string
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    flat_fail "$args: $message"
  }
  return $text
}

foreach input {PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF SDC_FILE} {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    flat_fail "no $input file ([expr {[info exists ::env($input)] ? $::env($input) : {unset}}])"
  }
}
puts "$check_name: $corner corner, $mode mode"
puts "$check_name: netlists $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)"
puts "$check_name: parasitics $::env(PARTITION_SPEF) $::env(TOP_SPEF)"

# Read the timing views of this corner alone
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

# Link the slice, each partition copy from the partition's own netlist
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier sxm_slice
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] < 1000} {
    flat_fail "$partition is not linked to the partition netlist"
  }
}

# Constrain the mode with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the parasitics of every partition copy and of the top
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

# Every driver must have its parasitics
set annotation [report_text report_parasitic_annotation]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "cannot read the parasitic annotation report: $annotation"
}
puts "$check_name: [llength [get_cells -hierarchical *]] cells, $unannotated drivers without parasitics, $partial in part"
if {$unannotated > 0 || $partial > 0} {
  flat_fail "$unannotated drivers have no parasitics and $partial have them in part"
}

# Source a further file of constraints or annotations, if one is named
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  puts "$check_name: sourcing $::env(FLAT_EXTRA)"
  source $::env(FLAT_EXTRA)
}
