# ECO routing of the changed nets

source [file join [file dirname [info script]] eco_setup.tcl]
set start [clock seconds]

route_touched $touched_nets route

# Fill the rows again and check them
filler_placement $fillers
global_connect
check_placement

check_places
write_db $out_dir/route.odb
save_touched
puts "ECO route: run time [expr {[clock seconds] - $start}] s"
