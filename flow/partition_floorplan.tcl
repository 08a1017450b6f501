# Partition floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design sxm_lane_group
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
run_hooks floorplan

set block [ord::get_db_block]
source $::env(FLOW_DIR)/slice_plan.tcl

# Measure the netlist
# Count every flop at the area of its scan twin, because the swap follows the outline.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $partition_utilization}]
puts [format "Netlist: %.1f um2 of cells (%d flops as scan flops), %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]

# Derive the outline
# The core is as tall as the two stacks of two banks with the gap between them and
# the keep-out above, and as wide as its area then needs. Nothing of the band enters,
# so one partition serves every pattern depth.
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap 0.5
set core_height [snap_up [expr {2 * $bank_height + $bank_gap + $macro_keepout}] [expr {2 * $row_height}]]
if {[info exists ::env(PARTITION_WIDTH)]} {
  # Keep a released site's width, which a smaller netlist would narrow
  set partition_width [snap_up $::env(PARTITION_WIDTH) $track_grid]
} else {
  set partition_width [snap_up [expr {$core_area / $core_height + 2 * $core_margin_x}] $track_grid]
}
set core_width [expr {floor(($partition_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set partition_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Outline: %.3f x %.3f um, core %.3f x %.3f um" \
  $partition_width $partition_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Place the staging banks
# Two stacks of two stand at the west and east ends, one on each side of the
# corner turn, with their pin edges facing it across a column for hold cells.
# The banks block M1 to M4 over the whole core height, so between the crossbars
# they would leave only M6 to every west-east net. At the ends only the stream
# pins' nets cross them, on M6.
set hold_column 5.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  flow_fail "expected 4 staging banks, found [llength $banks]"
}

# Size the corner turn from its 1,024 scan flops and their bank write multiplexers.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]
set corner_turn_width [expr {2.0 * 1024 * $scan_flop_area / (2 * $bank_height) / 0.6}]
set center_x [expr {$core_margin_x + $core_width / 2}]

# Put the banks on the site grid in x and their M4 pins on tracks in y.
set west_x [snap_up [expr {$core_margin_x + 1.0}] 0.432]
set east_x [expr {floor(($core_margin_x + $core_width - 1.0 - $bank_width) / 0.432) * 0.432}]
set lower_y [snap_up $core_margin_y 0.048]
set upper_y [snap_up [expr {$lower_y + $bank_height + $bank_gap}] 0.048]

set macro_places [list \
  [lindex $banks 0] $west_x $lower_y MY \
  [lindex $banks 1] $west_x $upper_y MY \
  [lindex $banks 2] $east_x $lower_y R0 \
  [lindex $banks 3] $east_x $upper_y R0]
foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Reserve the hold-cell columns
# The blockages are soft, so that the legalizer can put delay cells there later.
foreach {name x y orient} $macro_places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {$orient eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [ord::microns_to_dbu $hold_column]}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [ord::microns_to_dbu $hold_column]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Keep the corner turn in the middle
# Its registers feed all four banks, and unguided they settle beside the input
# register at the west end.
set turn_region [odb::dbRegion_create $block corner_turn]
$turn_region setRegionType INCLUSIVE
odb::dbBox_create $turn_region \
  [ord::microns_to_dbu [expr {$center_x - $corner_turn_width / 2}]] [ord::microns_to_dbu $lower_y] \
  [ord::microns_to_dbu [expr {$center_x + $corner_turn_width / 2}]] [ord::microns_to_dbu [expr {$upper_y + $bank_height}]]
set turn_group [odb::dbGroup_create $turn_region corner_turn]
set turn_cells 0
foreach inst [$block getInsts] {
  if {[string match *corner_turn* [$inst getName]]} {
    $turn_group addInst $inst
    incr turn_cells
  }
}
if {$turn_cells < 1024} {
  flow_fail "found $turn_cells corner turn cells, fewer than its 1,024 registers"
}

# Place the pins
source $::env(FLOW_DIR)/partition_pins.tcl

# Insert taps and endcaps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Build the power grid
source $::env(FLOW_DIR)/partition_pdn.tcl

# Limit the routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# Save the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
report_design_area
