# Clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl

# Load the fast corner beside the slow one
# setup.tcl reads one corner, so the fast libraries join as a second scene and get
# the kit's dont-use list too.
foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)
set dont_use_list [open $::env(KIT_DONT_USE)]
while {[gets $dont_use_list line] >= 0} {
  set pattern [lindex [split [string trim $line]] 0]
  if {$pattern eq "" || [string match #* $pattern] || [string match SDF* $pattern] || [string match DLL* $pattern]} {
    continue
  }
  set_dont_use [get_lib_cells -quiet $pattern]
}
close $dont_use_list

# Read the placement
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
run_hooks cts

# Rename nets that share a cell's name
# The scan enable tree names each buffer and its output net alike, and a Verilog
# netlist written from the layout can't declare a wire and an instance of one name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a cell's name"

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, nearly three times M5's, and the tree
# is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Build the tree
# Skew is bounded, or the builder spends it on data paths.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

# Buffer gated clocks that got no tree
# The builder can leave a clock gate of a few registers driving them directly, and
# sign-off then finds no tree on that branch.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    insert_buffer -net [$gated getName] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name ${name}_tree -net_name ${name}_gated
    puts "Gated clock [$gated getName]: buffered, $sinks registers without a tree"
  }
}

# Report the tree at both corners
estimate_parasitics -placement
foreach scene {slow fast} {
  puts "Clock tree at $scene:"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}

# Take the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair setup, then hold
# The hold margin is kept for the routed wires and for flat timing at the top,
# which read hold inside a block some ps worse than the block alone.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Buffer ports that meet logic
# Sign-off wants nothing but buffers or inverters on a switching port's net. Hold
# repair gives most inputs one, but the start tokens also reach a clock gate and a
# register, and each scan output leaves its lockup latch. The buffers are kept from
# later repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk scan_en}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set base [string map {[ _ ] {}} $name]
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
      -buffer_name ${base}_port_buffer -net_name ${base}_port
    set_dont_touch [get_cells ${base}_port_buffer*]
    $net setDoNotTouch 1
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers"

detailed_placement
check_placement

# Save the tree
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Report both corners
estimate_parasitics -placement
report_design_area
foreach scene {slow fast} {
  puts "Timing at $scene:"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
run_hooks cts_report
