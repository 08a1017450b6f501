# Cell models for netlist simulation

yosys -import

# Read the slow-corner RVT and LVT views of the kit
# Cells whose function Liberty cannot state in Boolean form, the clock gates among
# them, drop out here. Their models are written by hand beside the scan bench.
set libs [lsort [glob -nocomplain $::env(KIT_LIB_DIR)/asap7sc7p5t_*_RVT_SS_*.lib $::env(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib]]
if {[llength $libs] != 10} {
  puts "cell models: expected 10 Liberty files in $::env(KIT_LIB_DIR), found [llength $libs]"
  exit 1
}
foreach lib $libs {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}

# Write the models without any clock gate that a newer reader may model
delete ICG*
write_verilog -noattr $::env(CELL_MODELS)
puts "cell models: [llength $libs] Liberty files written to $::env(CELL_MODELS)"
