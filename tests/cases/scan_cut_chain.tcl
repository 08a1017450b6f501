# Damaged copies of a netlist for the scan shift check
# Usage: tclsh tests/cases/scan_cut_chain.tcl cut|stuck NETLIST COPY
#   cut    ties the SI pin of the 1000th scan flop low, so that its chain breaks
#   stuck  ties the SE pin of the 1500th scan flop low, so that it takes its functional
#          data in shift and the chain traces whole but loses the pattern

lassign $argv mode netlist copy
switch $mode {
  cut {set pin SI; set count 1000}
  stuck {set pin SE; set count 1500}
  default {
    puts "usage: tclsh tests/cases/scan_cut_chain.tcl cut|stuck NETLIST COPY"
    exit 2
  }
}

set file [open $netlist]
set text [read $file]
close $file

# Find the instance
set starts [regexp -all -inline -indices {\n\s*SDFHx[0-9]+_ASAP7_75t_[RL] } $text]
if {[llength $starts] < $count} {
  puts "Damage: the netlist holds only [llength $starts] scan flops"
  exit 1
}
set first [lindex $starts [expr {$count - 1}] 0]
set last [expr {[string first ");" $text $first] + 1}]
set instance [string range $text $first $last]

# Tie its pin low
set pattern [format {\.%s\([^()]*\)} $pin]
if {[regsub $pattern $instance ".$pin\(1'b0\)" damaged] != 1} {
  puts "Damage: no $pin pin in [string trim $instance]"
  exit 1
}
regexp {\S+\s+(\S+)} [string trim $instance] -> name
set file [open $copy w]
puts -nonewline $file [string replace $text $first $last $damaged]
close $file
puts "Damage: $pin of scan flop $name tied low in $copy"
