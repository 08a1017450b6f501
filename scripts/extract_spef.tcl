# Parasitics of a routed level

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. flow extraction.tcl]
read_db $::env(DESIGN_DB)

# Extract once for both corners
# The kit has one set of extraction rules, so the slow and fast files are the same
# extraction and the corners differ in their cell timing alone.
extract_routed_wires $::env(OUT_DIR)/slow.spef
file copy -force $::env(OUT_DIR)/slow.spef $::env(OUT_DIR)/fast.spef
foreach corner {slow fast} {
  puts "extract_spef: wrote $::env(OUT_DIR)/$corner.spef"
}
