#!/usr/bin/env tclsh
# Output ports taken off a netlist copy

lassign $argv source target top
set ports [lrange $argv 3 end]
if {[llength $ports] == 0} {
    puts stderr "usage: remove_ports.tcl SOURCE.v TARGET.v TOP PORT..."
    exit 2
}
set channel [open $source r]
set text [read $channel]
close $channel

# Find the top module's header and body
if {![regexp -indices "module\\s+[string map {$ \\$} $top]\\s*\\(" $text header]} {
    puts stderr "error: module $top not found in $source"
    exit 1
}
set list_start [lindex $header 1]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
set names [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]]
set body [string range $text [expr {$list_end + 1}] [expr {$body_end - 1}]]

# Drop each port from the list and turn its declaration into a wire
foreach port $ports {
    set kept {}
    set found 0
    foreach name [split $names ,] {
        if {[string trim $name] eq $port} {
            set found 1
        } else {
            lappend kept $name
        }
    }
    if {!$found} {
        puts stderr "error: $top has no port $port"
        exit 1
    }
    set names [join $kept ,]
    if {![regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {\[ \\\[ \] \\\]} $port]\\s*;" $body "\\1wire\\2$port;" body]} {
        puts stderr "error: no output declaration of $port in $top"
        exit 1
    }
    puts "removed output $port of $top"
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 $list_start]
puts -nonewline $channel $names
puts -nonewline $channel ")"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
