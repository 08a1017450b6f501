# Libraries and run settings

set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$level eq "sxm_slice"} {
  read_lef $::env(PARTITION_LEF)
}

# Read the timing views of one corner
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_libs LIBS_[string toupper $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
if {$level eq "sxm_slice"} {
  read_liberty [file join $::env(PARTITION_VIEWS) sxm_lane_group_$corner.lib]
}

# Keep the cells that the kit bars out of every repair
# Scan flops and lockup latches are barred from synthesis alone, since this flow
# puts them in, so they stay free to be sized.
set dont_use_list [open $::env(KIT_DONT_USE)]
while {[gets $dont_use_list line] >= 0} {
  set pattern [lindex [split [string trim $line]] 0]
  if {$pattern eq "" || [string match #* $pattern] || [string match SDF* $pattern] || [string match DLL* $pattern]} {
    continue
  }
  set_dont_use [get_lib_cells -quiet $pattern]
}
close $dont_use_list

source $::env(FLOW_DIR)/extraction.tcl

# Run the tool's own settings for a stage
proc run_hooks {stage} {
  set ::flow_stage $stage
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
  }
}

# Stop the run on a broken expectation
proc flow_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
