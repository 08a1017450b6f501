# Slice power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows
# The M9 straps are the slice's supply pins, under the bumps of the column.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper mesh over the whole die
# The drop analysis draws each partition's current at the centre of its M6
# pins, which all lie on the die's centre line. The M7 pair straddles that line
# and an M9 VDD strap runs on it, under the centre column of bumps. pdngen puts
# the VSS strap of each pair first, at the offset from the core's edge.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_center [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
set m7_offset [expr {fmod($die_center - 0.544 - $core_left, 10.8)}]
set m9_offset [expr {fmod($die_center - 2.7 - $core_left, 5.4)}]

# Default via arrays break the V6 and V8 spacing rules, so both connections
# get a wider cut pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m9_offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions join the M7 straps from their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sxm_lane_group \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Pattern macros
# Their supply pins run on M4: cross them with M5 straps tied to the M6 mesh.
# The halo stays on the pin edges only, so that the core's M5 straps reach the
# rows just above and below each macro, which were otherwise fed along M1.
define_pdn_grid -name patterns -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {0.5 0 0.5 0}
add_pdn_stripe -grid patterns -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid patterns -layers {M4 M5}
add_pdn_connect -grid patterns -layers {M5 M6}

pdngen

# Stop on a supply that does not reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Stop unless the centre bump column lands on an M9 strap of each net
source $::env(FLOW_DIR)/bump_check.tcl
