# Netlist and parasitics of a routed level

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Extract the routed wires
extract_routed_wires $out_dir/route.spef

# Write the netlist without fill and taps
# The taps have no Liberty view, so the masters are found by their LEF class.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/route.v
