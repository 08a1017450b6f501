#!/usr/bin/env tclsh
# Vt mix of gate netlists

if {$argc == 0} {
    puts stderr "usage: count_slvt.tcl NETLIST.v ..."
    exit 2
}

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam defparam specify endspecify timescale}
set failed 0
set total(R) 0
set total(L) 0
set total(SL) 0
set total(SRAM) 0
set total(other) 0

foreach path $argv {
    if {![file isfile $path]} {
        puts stderr "error: $path: no such file"
        set failed 1
        continue
    }
    puts "reading $path"
    set channel [open $path r]
    set text [read $channel]
    close $channel

    # Strip comments and attributes
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text

    # Count one instance per statement that opens with a cell name and an instance name
    array set count {R 0 L 0 SL 0 SRAM 0 other 0}
    set slvt_names {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> cell instance]} {
            continue
        }
        if {$cell in $keywords} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> flavour]} {
            incr count($flavour)
            if {$flavour in {SL SRAM} && [llength $slvt_names] < 10} {
                lappend slvt_names "$cell $instance"
            }
        } else {
            incr count(other)
        }
    }

    set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
    if {$cells == 0} {
        puts stderr "error: $path: no cell instance parsed"
        set failed 1
        continue
    }
    puts [format "  %-6s %8d  %5.1f%%" RVT $count(R) [expr {100.0 * $count(R) / $cells}]]
    puts [format "  %-6s %8d  %5.1f%%" LVT $count(L) [expr {100.0 * $count(L) / $cells}]]
    puts [format "  %-6s %8d  %5.1f%%" SLVT $count(SL) [expr {100.0 * $count(SL) / $cells}]]
    if {$count(SRAM)} {
        puts [format "  %-6s %8d  %5.1f%%" SRAM $count(SRAM) [expr {100.0 * $count(SRAM) / $cells}]]
    }
    puts [format "  %-6s %8d  (macros and modules)" other $count(other)]
    foreach name $slvt_names {
        puts stderr "  forbidden Vt: $name"
    }
    if {$count(SL) || $count(SRAM)} {
        puts stderr "error: $path: [expr {$count(SL) + $count(SRAM)}] SLVT or SRAM-Vt instances"
        set failed 1
    }
    foreach key [array names count] {
        incr total($key) $count($key)
    }
}

if {$argc > 1} {
    puts "all netlists: RVT $total(R), LVT $total(L), SLVT $total(SL), SRAM $total(SRAM), other $total(other)"
}
if {$failed} {
    puts "SLVT CHECK FAIL"
    exit 1
}
puts "SLVT CHECK PASS"
