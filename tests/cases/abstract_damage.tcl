# Damaged copy of the slice's abstract for the abstract check
# Usage: tclsh tests/cases/abstract_damage.tcl LEF COPY
# It swaps the pins of lanes 5 and 6, opens M7 and drops one VDD strap on M8.

lassign $argv lef copy
set file [open $lef]
set text [read $file]
close $file

proc pin_rect {text name} {
  set start [string first "  PIN $name\n" $text]
  set end [string first "  END $name\n" $text $start]
  regexp -indices {\mRECT\M[^;]*;} [string range $text $start $end] found
  return [list [expr {$start + [lindex $found 0]}] [expr {$start + [lindex $found 1]}]]
}

# Swap two lanes
lassign [pin_rect $text {stream_in_data[5]}] first_start first_end
lassign [pin_rect $text {stream_in_data[6]}] second_start second_end
set first [string range $text $first_start $first_end]
set second [string range $text $second_start $second_end]
set text [string replace $text $second_start $second_end $first]
set text [string replace $text $first_start $first_end $second]
puts "Damage: stream_in_data\[5\] and \[6\] swapped"

# Open M7
set open_count [regsub {\n    LAYER M7 ;\n     RECT [^;]*;} $text "" text]
puts "Damage: $open_count M7 obstruction removed"

# Drop the first VDD strap on M8
set start [string first "  PIN VDD\n" $text]
set layer [string first "LAYER M8 ;" $text $start]
regexp -indices -start $layer {\n\s*RECT[^;]*;} $text strap
set text [string replace $text [lindex $strap 0] [lindex $strap 1] ""]
puts "Damage: one VDD strap on M8 removed"

set file [open $copy w]
puts -nonewline $file $text
close $file
