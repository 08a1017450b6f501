# Slice floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design sxm_slice
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
run_hooks floorplan

set block [ord::get_db_block]
source $::env(FLOW_DIR)/slice_plan.tcl

# Derive the outline
# The band takes the height that the strip, the partitions and the channels leave
# of a die slice_aspect times as tall as wide. u_group3 keeps a row margin inside
# the core at the north edge.
set die_width [expr {$partition_width + 2 * $side_strip}]
set die_height [snap_up [expr {$slice_aspect * $die_width}] [expr {2 * $row_height}]]
set band_bottom [expr {$strip_width + 2 * $partition_height + $channel_width}]
set north_margin [expr {2 * $core_margin_y}]
set band_height [expr {$die_height - $north_margin - $band_bottom - 2 * $partition_height - $channel_width}]
if {$band_height < $band_min_height} {
  set die_height [snap_up [expr {$die_height + $band_min_height - $band_height}] [expr {2 * $row_height}]]
  set band_height [expr {$die_height - $north_margin - $band_bottom - 2 * $partition_height - $channel_width}]
  puts "Outline: die raised to fit a band of $band_min_height um"
}
set band_top [expr {$band_bottom + $band_height}]
puts [format "Outline: %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, side strips %.3f um, band %.3f um from y = %.3f" \
  $die_width $die_height [expr {$die_height / $die_width}] $partition_width $partition_height \
  $side_strip $band_height $band_bottom]

set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Place the partitions
# The upper two are mirrored about the x axis, so that each faces the band with its north edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sxm_lane_group"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_group0 u_group1 u_group2 u_group3}} {
  flow_fail "expected partitions u_group0 to u_group3, found $partitions"
}
set partition_y [list \
  $strip_width \
  [expr {$strip_width + $partition_height + $channel_width}] \
  $band_top \
  [expr {$band_top + $partition_height + $channel_width}]]
set partition_orient {R0 R0 MX MX}
foreach name $partitions y $partition_y orient $partition_orient {
  place_macro -macro_name $name -location [list $side_strip $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the pattern macros
# Rows of back-to-back pairs face their pins into the logic columns
# between the pairs. The lower rows stand under the switch strip, the rest above it.
set patterns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend patterns [$inst getName]
  }
}
set patterns [lsort -dictionary $patterns]
if {[llength $patterns] != $pattern_count} {
  flow_fail "expected $pattern_count pattern macros, found [llength $patterns]"
}

# Size the columns by the pin edges they face
# Columns share the core width less the grid step that the macro origins snap to.
# A column between two pairs faces two pin edges and takes two shares, a column at
# the core edge faces one and takes one. The plan's column minimum counts two edges,
# so an outer column needs half of it.
set column_shares [expr {2 * $band_columns - 1 - ($pattern_per_row + 1) % 2}]
set column_width [expr {($core_width - $site_width - $pattern_per_row * $pattern_width) / $column_shares}]
set rows_below [expr {($pattern_rows + 1) / 2}]
set rows_above [expr {$pattern_rows - $rows_below}]

# Share the band's spare height out as channels
# Each band edge, each joint of two stacked rows and the switch strip get an equal
# share. Stacked rows with no channel left the macro pins at their joint only the
# column and M6 to escape by, and global routing overflowed seven times over there.
# The strip takes the read data of every macro row, so it gets a share too.
set channels [expr {2 + max(0, $rows_below - 1) + max(0, $rows_above - 1)}]
set row_channel [expr {($band_height - $band_min_height) / ($channels + 1)}]
set switch_strip [expr {$switch_strip + $row_channel}]
set strip_bottom [expr {$band_bottom + $band_edge_gap + $rows_below * $pattern_height \
  + $rows_below * $row_channel}]
set strip_top [expr {$strip_bottom + $switch_strip}]
puts [format "Band: channels of %.2f um at the band edges and between stacked rows, switch strip %.2f um, columns %.3f and %.3f um" \
  $row_channel $switch_strip $column_width [expr {2 * $column_width}]]

# Find the origin offset of a mirrored macro
# The pins sit on M4 tracks when a macro's origin is on the M4 grid. Mirrored about
# the x axis they land between tracks, and the router finds no access to them, unless
# the origin moves by this offset.
set pin_box [[lindex [[$pattern_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_center [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set mirror_offset [expr {fmod(2 * $pin_center - $pattern_height, $m4_pitch)}]
if {$mirror_offset < 0} {
  set mirror_offset [expr {$mirror_offset + $m4_pitch}]
}

# Place the rows from the west
# A macro's 256 read pins fill the lowest 12.3 um of its pin edge. Upright below the
# strip, they sat at the band's bottom channel, far from the load gather and the
# select registers, and their wires crossed the neighbouring macros on M6 alone.
# The rows below the strip are therefore mirrored about the x axis, so that every
# row brings its read pins to the strip's side. A short row's lone macro goes to
# the core's east edge, which opens the centre column of that row.
set index 0
foreach name $patterns {
  set row [expr {$index / $pattern_per_row}]
  set slot [expr {$index % $pattern_per_row}]
  set last_slot [expr {min($pattern_per_row, $pattern_count - $row * $pattern_per_row) - 1}]
  if {$slot % 2 == 0 && $slot == $last_slot && $slot < $pattern_per_row - 1} {
    set x [snap_up [expr {$core_margin_x + $core_width - $site_width - $pattern_width}] $site_width]
    set orient R0
  } elseif {$slot % 2 == 0} {
    set x [snap_up [expr {$core_margin_x + (2 * ($slot / 2) + 1) * $column_width + $slot * $pattern_width}] $site_width]
    set orient R0
  } else {
    set x [expr {$x + $pattern_width}]
    set orient MY
  }
  if {$row < $rows_below} {
    set y [expr {$strip_bottom - ($row + 1) * $pattern_height - $row * $row_channel}]
    set y [expr {[snap_up [expr {$y - $mirror_offset}] $m4_pitch] + $mirror_offset}]
    set orient [dict get {R0 MX MY R180} $orient]
  } else {
    set y [snap_up [expr {$strip_top + ($row - $rows_below) * ($pattern_height + $row_channel)}] $m4_pitch]
  }
  place_macro -macro_name $name -location [list $x [format %.3f $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Keep logic out of the gaps between macros of a row
# Repeaters in the lower centre column held the nets that they drive in it, 2,340 of
# them, mostly on register outputs bound for the partitions below. The gaps become
# routing channels, and the nets can cross the macros on M5 to M7. Placement honours
# these soft blockages as hard ones.
set row_boxes {}
foreach name $patterns {
  set box [[$block findInst $name] getBBox]
  dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {row_bottom boxes} $row_boxes {
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [ord::microns_to_dbu 1.0]} {
      set blockage [odb::dbBlockage_create $block [lindex $left 1] $row_bottom [lindex $right 0] [lindex $left 2]]
      $blockage setSoft
    }
  }
}

# Hold the instruction port registers at the band's south-west corner
# Unguided they settle beside their loads in the switch strip, 300 um from their pins,
# and spend most of the 640 ps input budget on wire. From here the pins are a straight
# climb up the west strip, and the hop on into the band has the whole cycle.
set port_region [odb::dbRegion_create $block instruction_port]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region \
  [ord::microns_to_dbu $core_margin_x] [ord::microns_to_dbu [expr {$band_bottom + $macro_keepout}]] \
  [ord::microns_to_dbu $side_strip] [ord::microns_to_dbu [expr {$band_bottom + $macro_keepout + 10 * $row_height}]]
set port_group [odb::dbGroup_create $port_region instruction_port]
set port_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_instruction\.instr_|rst_q)} [$inst getName]]} {
    $port_group addInst $inst
    incr port_registers
  }
}
if {$port_registers != 11} {
  flow_fail "found $port_registers instruction port and reset registers, not 11"
}

# Place the pins
source $::env(FLOW_DIR)/top_pins.tcl

# Insert taps and endcaps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Build the power grid
source $::env(FLOW_DIR)/top_pdn.tcl

# Limit the routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Save the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
report_design_area
