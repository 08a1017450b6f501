# Parasitics of a routed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Give each cut layer the platform's resistance per cut
# The extraction rules hold none, and the technology LEF neither. The values are the
# platform's own (set_layer_rc -via, in kilohms), and V9, which it leaves out, takes V8's.
set cuts [dict create]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set cuts $layer [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {[dict exists $cuts V8]} {
  dict set cuts V9 [dict get $cuts V8]
}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $cuts $layer]} {
    puts "Error: no resistance for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
    exit 1
  }
  [[ord::get_db_tech] findLayer $layer] setResistance [dict get $cuts $layer]
}
puts "Extraction: cuts [join [lmap layer [dict keys $cuts] {format %s=%.1f $layer [dict get $cuts $layer]}] { }] ohms"

# Extract with the platform's rules and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "Extraction: wrote $::env(SPEF_FILE)"
