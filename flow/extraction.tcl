# Extraction of routed wires

# Extract the loaded layout as sign-off does, and time it on the result
# The layout tool's own extraction read 13% more capacitance than sign-off's on the
# routed partition, so the layout goes out as DEF to an OpenROAD session with
# sign-off's rules and cut resistances (run 15).
proc extract_routed_wires {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set lefs [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
  if {$::env(LEVEL) eq "sxm_slice"} {
    lappend lefs $::env(PARTITION_LEF)
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(DEF_FILE) $def
  set ::env(SPEF_FILE) $spef
  set log [file rootname $spef]_extract.log
  file delete $spef
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      $::env(FLOW_DIR)/extract_def.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef, see $log"
  }
  file delete $def
  read_spef $spef
}
