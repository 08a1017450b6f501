# Layout pictures of the ECO'd slice with the ECO's cells marked
# ECO_LISTS names the files that list the ECO's cells (new logic, scan-step and routed
# repairs). IMAGE gets the whole slice, DETAIL_IMAGE the region of the ECO's cells.

set start [clock seconds]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set names {}
foreach path $::env(ECO_LISTS) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
}
set names [lsort -unique $names]

# Mark each ECO cell that the final layout holds, and find their region
set marked 0
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr marked
}
if {$marked == 0} {
  puts "eco_image: FAIL: none of the [llength $names] listed ECO cells is in $::env(DEF_FILE)"
  exit 1
}
# The ECO names its cells eco_*, and the new flops keep their registers' names
foreach pattern {eco_* u_registers.info_*} {
  select -type Inst -name $pattern -highlight 0
}
puts "eco_image: [llength $names] listed ECO cells, $marked in the layout"

# Cells and macros without any layer's shapes, so that the marked cells show
set options {-display_option {Misc/Instances/Pins false}}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}

# The ECO's region, widened by 10 um on each side
set margin [ord::microns_to_dbu 10.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]
puts "eco_image: ECO region [format {%.1f %.1f %.1f %.1f} {*}$area] um"
save_image -area $area -width 1200 {*}$options $::env(DETAIL_IMAGE)
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  -width 800 {*}$options $::env(IMAGE)
foreach image [list $::env(DETAIL_IMAGE) $::env(IMAGE)] {
  if {![file exists $image] || [file mtime $image] < $start} {
    puts "eco_image: FAIL: no picture $image"
    exit 1
  }
}
puts "eco_image: wrote $::env(IMAGE) and $::env(DETAIL_IMAGE)"
