# Parasitics of a routed level

set_thread_count $::env(THREADS)
read_db $::env(DESIGN_DB)

# Extract once for both corners
# The kit has one set of extraction rules, so the slow and fast files are the same
# extraction and the corners differ in their cell timing alone.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef $::env(OUT_DIR)/$corner.spef
  puts "extract_spef: wrote $::env(OUT_DIR)/$corner.spef"
}
