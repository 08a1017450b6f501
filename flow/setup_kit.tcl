#!/usr/bin/env tclsh
# Kit set-up without SLVT

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit [file join $flow_home platforms asap7]
set out [file normalize [expr {$argc > 0 ? [lindex $argv 0] : [file join $root build kit]}]]

# Files named here are the releases that the platform's own configuration uses.
set corners {SS TT FF}
set flavours {R L}
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macros {fakeram7_64x256 fakeregfile_64x64}

proc slvt_name {name} {
    return [regexp {_SL$|SLVT} $name]
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path wb]
    puts -nonewline $channel $text
    close $channel
}

# Drop every cell group of a Liberty text whose name marks it SLVT
proc filter_liberty {text kept_var removed_var} {
    upvar $kept_var kept $removed_var removed
    set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set bad {}
    foreach {match name} $names {
        if {[slvt_name $name]} {
            lappend bad $name
        } else {
            lappend kept $name
        }
    }
    if {![llength $bad]} {
        return $text
    }
    lappend removed {*}$bad
    set result {}
    set depth 0
    set skip_until -1
    foreach line [split $text \n] {
        set before $depth
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$skip_until >= 0} {
            if {$depth <= $skip_until} {
                set skip_until -1
            }
            continue
        }
        if {$before == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] && [slvt_name $name]} {
            if {$depth > $before} {
                set skip_until $before
            }
            continue
        }
        lappend result $line
    }
    return [join $result \n]
}

# Drop every MACRO block of a LEF text whose name marks it SLVT
proc filter_lef {text kept_var removed_var} {
    upvar $kept_var kept $removed_var removed
    set result {}
    set skip ""
    foreach line [split $text \n] {
        if {$skip ne ""} {
            if {[regexp "^\\s*END\\s+[string map {. \\.} $skip]\\s*$" $line]} {
                set skip ""
            }
            continue
        }
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            if {[slvt_name $name]} {
                lappend removed $name
                set skip $name
                continue
            }
            lappend kept $name
        }
        lappend result $line
    }
    return [join $result \n]
}

file delete -force $out
file mkdir [file join $out lib] [file join $out lef] [file join $out cells]
puts "kit: $kit"
puts "out: $out"

# Note what the kit holds that is left out
set left_out {}
foreach path [lsort [glob -directory [file join $kit lib NLDM] *]] {
    set name [file tail $path]
    if {[regexp {SLVT} $name]} {
        lappend left_out "$name (SLVT)"
    } elseif {[regexp {_SRAM_} $name]} {
        lappend left_out "$name (SRAM Vt)"
    } elseif {[regexp {FAKE} $name]} {
        lappend left_out "$name (FAKE multi-bit flops)"
    }
}
foreach path [lsort [glob -directory [file join $kit lef] *]] {
    set name [file tail $path]
    if {[regexp {_SL_|_SRAM_} $name]} {
        lappend left_out "$name (SLVT or SRAM Vt)"
    } elseif {[regexp {DFFHQN|DFHV} $name]} {
        lappend left_out "$name (FAKE multi-bit flops)"
    }
}
foreach path [lsort [glob -directory [file join $kit gds] *]] {
    set name [file tail $path]
    if {[regexp {_SL_|_SRAM_} $name]} {
        lappend left_out "$name (SLVT or SRAM Vt)"
    }
}

# Copy the Liberty of each corner and flavour, gunzipped and filtered
set kept_cells {}
set removed_cells {}
set lib_files {}
foreach corner $corners {
    dict set lib_files $corner {}
    foreach flavour $flavours {
        foreach {family release} $families {
            set base asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${release}.lib
            set source [file join $kit lib NLDM $base]
            if {![file exists $source]} {
                set source $source.gz
            }
            if {![file exists $source]} {
                puts stderr "error: missing [file join $kit lib NLDM $base]"
                exit 1
            }
            set kept {}
            set removed {}
            set text [filter_liberty [read_text $source] kept removed]
            set target [file join $out lib $base]
            write_text $target $text
            dict lappend lib_files $corner $target
            if {$corner eq "SS"} {
                dict lappend kept_cells $flavour {*}$kept
            }
            lappend removed_cells {*}$removed
            puts [format "lib  %-48s %4d cells kept, %d removed" $base [llength $kept] [llength $removed]]
        }
    }
}

# Copy the macro views, which have one typical Liberty for every corner
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    file copy [file join $kit lib NLDM $macro.lib] [file join $out lib $macro.lib]
    file copy [file join $kit lef $macro.lef] [file join $out lef $macro.lef]
    lappend macro_libs [file join $out lib $macro.lib]
    lappend macro_lefs [file join $out lef $macro.lef]
    puts "macro $macro: LEF and Liberty"
}

# Copy the technology LEF and the cell LEFs, filtered
set tech_lef [file join $out lef asap7_tech_1x_201209.lef]
file copy [file join $kit lef asap7_tech_1x_201209.lef] $tech_lef
set cell_lefs {}
foreach flavour $flavours {
    set base asap7sc7p5t_28_${flavour}_1x_220121a.lef
    set kept {}
    set removed {}
    set text [filter_lef [read_text [file join $kit lef $base]] kept removed]
    write_text [file join $out lef $base] $text
    lappend cell_lefs [file join $out lef $base]
    dict lappend kept_cells $flavour {*}$kept
    lappend removed_cells {*}$removed
    puts [format "lef  %-48s %4d cells kept, %d removed" $base [llength $kept] [llength $removed]]
}

# List the cell GDS files in place
set gds_files {}
foreach flavour $flavours {
    lappend gds_files [file join $kit gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
write_text [file join $out gds.txt] "[join $gds_files \n]\n"

# Write the cell lists, Liberty and LEF names together
foreach flavour $flavours {
    set names [lsort -unique [dict get $kept_cells $flavour]]
    write_text [file join $out cells $flavour.txt] "[join $names \n]\n"
    puts "cells $flavour: [llength $names]"
}

# Write the dont-use list
set dont_use {
    {*x1p*_ASAP7* "smallest drives, left out by the platform to ease congestion"}
    {*xp*_ASAP7* "smallest drives, left out by the platform to ease congestion"}
    {DFFHQx4_ASAP7* "has Q but no scan twin, and every flop must map to DFFHQN to be swapped for SDFH"}
    {DFFLQ*_ASAP7* "falling-edge flops, while the design clocks every register on the rising edge"}
    {DFFASRHQN*_ASAP7* "asynchronous set and reset, which no scan flop has"}
    {DHL*_ASAP7* "latches have no scan twin, and the scan script places the lockup latches"}
    {DLL*_ASAP7* "latches have no scan twin, and the scan script places the lockup latches"}
    {SDF*_ASAP7* "scan flops are swapped in after the floorplan"}
}
set lines {}
foreach entry $dont_use {
    lassign $entry pattern reason
    lappend lines "$pattern # $reason"
}
write_text [file join $out dont_use.txt] "[join $lines \n]\n"

# Write the file lists for make and Tcl
set mk {}
set tcl {}
foreach corner $corners {
    lappend mk "KIT_LIB_$corner = [dict get $lib_files $corner]"
    lappend tcl "set kit_lib($corner) {[dict get $lib_files $corner]}"
}
lappend mk "KIT_MACRO_LIB = $macro_libs" "KIT_TECH_LEF = $tech_lef" "KIT_CELL_LEF = $cell_lefs"
lappend mk "KIT_MACRO_LEF = $macro_lefs" "KIT_GDS = $gds_files" "KIT_DONT_USE = [file join $out dont_use.txt]"
lappend tcl "set kit_macro_lib {$macro_libs}" "set kit_tech_lef {$tech_lef}" "set kit_cell_lef {$cell_lefs}"
lappend tcl "set kit_macro_lef {$macro_lefs}" "set kit_gds {$gds_files}" "set kit_dont_use {[file join $out dont_use.txt]}"
write_text [file join $out kit.mk] "[join $mk \n]\n"
write_text [file join $out kit.tcl] "[join $tcl \n]\n"

puts "left out of the kit:"
foreach line $left_out {
    puts "  $line"
}
puts "cells removed by name: [llength [lsort -unique $removed_cells]]"

# Fail on any SLVT cell name left in the copy
set survivors {}
foreach path [concat [glob [file join $out lib *]] [glob [file join $out lef *]] [glob [file join $out cells *]]] {
    set text [read_text $path]
    foreach {match name} [regexp -all -inline -line {(?:cell\s*\(\s*"?|MACRO\s+|^)(\S+_ASAP7_75t_SL)\M} $text] {
        lappend survivors "[file tail $path]: $name"
    }
}
if {[llength $survivors]} {
    puts stderr "error: SLVT cells left in the kit copy:"
    foreach line [lrange $survivors 0 19] {
        puts stderr "  $line"
    }
    exit 1
}
puts "kit ready: no SLVT cell in $out"
