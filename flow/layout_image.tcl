# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$::env(LEVEL) eq "sxm_slice"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF_FILE)

# Show cells, macros and blockages without rails or supply nets
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
