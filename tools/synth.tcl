# Synthesis of one level

set level [lindex $argv 0]
if {$level ni {sxm_lane_group sxm_slice}} {
    error "usage: gatesyn tools/synth.tcl sxm_lane_group|sxm_slice"
}
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
# Output folder, constraints and partition view of the speed grade, from the make file
set out [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/$level/synth"}]
set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/${level}_func.sdc"}]
file mkdir $out
file delete -force $out/stages
set_thread_count $threads
puts "synthesis of $level with $threads threads into $out, constrained by $sdc"

# Read the slow corner, RVT and LVT, then the macros, whose ns and pF must not set the units
source build/kit/kit.tcl
read_liberty {*}$kit_lib(SS)
read_liberty {*}$kit_macro_lib

# Time the partition by its slow view once the layout has written one
set partition_view [expr {[info exists env(PARTITION_SLOW_VIEW)] ? $env(PARTITION_SLOW_VIEW) : \
    "build/sxm_lane_group/views/sxm_lane_group_slow.lib"}]
if {$level eq "sxm_slice" && [file exists $partition_view]} {
    puts "partition timed by $partition_view"
    read_liberty $partition_view
}

# Bar the cells of the kit's dont-use list
set dont_use {}
set channel [open $kit_dont_use r]
foreach line [split [read $channel] \n] {
    set pattern [string trim [lindex [split $line #] 0]]
    if {$pattern ne ""} {
        lappend dont_use $pattern
    }
}
close $channel
set_dont_use $dont_use

# Read the RTL, with the partition as a black box at the top until its views exist
set sources [lsort [glob rtl/*.sv]]
if {$level eq "sxm_slice"} {
    read_rtl -top $level -blackbox sxm_lane_group {*}$sources
    set resets {rst_n reg_rst_n}
} else {
    read_rtl -top $level {*}$sources
    set resets {rst_n}
}

# Keep every register of the RTL under its own name and polarity for the RTL check
set_reset_inputs $resets
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates that the RTL instantiates
set_dont_touch [get_cells -hierarchical *u_icg]

# Build and write
synthesize -stages $out/stages
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.txt

# Count cells without buffers and ties
set counts {cells 0 area 0.0 macro_area 0.0 buffers 0 inverters 0 ties 0 registers 0 macros 0}
set channel [open $out/cells.txt r]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> number area cell]} {
        continue
    }
    dict incr counts cells $number
    dict set counts area [expr {[dict get $counts area] + $area}]
    switch -glob $cell {
        BUF* {dict incr counts buffers $number}
        INV* {dict incr counts inverters $number}
        TIE* {dict incr counts ties $number}
        DFF* {dict incr counts registers $number}
        fake* {
            dict incr counts macros $number
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        }
    }
}
close $channel
dict set counts area [format %.1f [dict get $counts area]]
dict set counts macro_area [format %.1f [dict get $counts macro_area]]
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts worst_slack [format %.1f [worst_slack -max]]
set channel [open $out/summary.txt w]
dict for {key value} $counts {
    puts $channel "$key $value"
    puts "$key $value"
}
close $channel

# Report
report_results
report_results > $out/results.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt
report_worst_slack -max > $out/slack.txt
report_tns >> $out/slack.txt
