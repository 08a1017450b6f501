# Scan chain stitching

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc scan_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc flop_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Split flops into stripes of equal count by x
proc split_stripes {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[flop_xy $flop] $flop]
  }
  set keyed [lsort -real -index 0 $keyed]
  set stripes {}
  set total [llength $keyed]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    lappend stripes [lrange $keyed $first $last]
  }
  return $stripes
}

# Order one stripe
# A loop leaves one edge and returns to it: from the north it runs south through the
# west half and back north through the east half, from the south the other way round.
# A descent runs from the north end to the south end in rows of 5 um, snaking in x.
proc order_stripe {keyed route} {
  switch $route {
    loop_north - loop_south {
      set half [expr {[llength $keyed] / 2}]
      set west [lrange $keyed 0 [expr {$half - 1}]]
      set east [lrange $keyed $half end]
      if {$route eq "loop_north"} {
        set ordered [concat [lsort -real -decreasing -index 1 $west] [lsort -real -increasing -index 1 $east]]
      } else {
        set ordered [concat [lsort -real -increasing -index 1 $west] [lsort -real -decreasing -index 1 $east]]
      }
    }
    descent {
      set rows {}
      foreach item $keyed {
        dict lappend rows [expr {int([lindex $item 1] / 5.0)}] $item
      }
      set ordered {}
      set eastward 1
      foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -real $direction -index 0 [dict get $rows $row]]
        set eastward [expr {!$eastward}]
      }
    }
    default {
      flow_fail "unknown chain route $route"
    }
  }
  set flops {}
  foreach item $ordered {
    lappend flops [lindex $item 2]
  }

  # A synchronizer's first stage must not end a chain: swap it with its neighbour.
  if {[llength $flops] > 1 && [regexp {stage1} [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    flow_fail "cannot create net $name"
  }
  return $net
}

# Thread SI through a list of flops and return the net of the last QN
proc thread_chain {flops source_net tag} {
  set net $source_net
  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_${tag}_$index]
      $qn connect $net
    }
    incr index
  }
  return $net
}

# Add a lockup latch behind the last flop of a chain
proc add_lockup {name last_flop data_net out_net} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
  lassign [$last_flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Remove a cell whose outputs drive nothing, and the drivers that this frees
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_if_unused [$driver getInst]
    }
  }
}

# Free an output port from the constant that the netlist ties it to
proc free_output {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unused $driver
    }
  }
  return $net
}

proc port_net {port} {
  return [[$::block findBTerm $port] getNet]
}

set chain_lengths {}

if {$level eq "sxm_lane_group"} {

  # Eight chains, each in its own stripe, from scan_in on the north edge and back
  set stripes [split_stripes [scan_flops] 8]
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops [order_stripe [lindex $stripes $chain] loop_north]
    set last_net [thread_chain $flops [port_net "scan_in\[$chain\]"] chain$chain]
    add_lockup scan_lockup_$chain [lindex $flops end] $last_net [free_output "scan_out\[$chain\]"]
    lappend chain_lengths [llength $flops]
  }

} else {

  # Sort the top's own flops by clock
  set core_flops {}
  set register_flops {}
  foreach flop [scan_flops] {
    set port [clock_port [$flop findITerm CLK]]
    switch $port {
      clk {lappend core_flops $flop}
      regclk {lappend register_flops $flop}
      default {flow_fail "flop [$flop getName] has no clock port ($port)"}
    }
  }

  # Chains 0 to 7 run from the south edge up to u_group3, down through u_group2,
  # u_group1 and u_group0, and then through a stripe of core flops that climbs the
  # west half of the band and comes back down its east half to scan_out. Each
  # partition chain ends in its own lockup latch, so every half-cycle hop runs from
  # one partition to the next or into the band's south end. The partitions keep the
  # netlist's order, so the equivalence check finds every partition input as the
  # RTL wires it, and only scan_out changes.
  set stripes [split_stripes $core_flops 8]
  for {set chain 0} {$chain < 8} {incr chain} {
    set ports {}
    foreach partition {u_group0 u_group1 u_group2 u_group3} {
      foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        dict set ports $partition $pin [[$block findInst $partition] findITerm $pin]
      }
    }

    # Check the partitions' order in the netlist
    set net [port_net "scan_in\[$chain\]"]
    foreach partition {u_group3 u_group2 u_group1 u_group0} {
      if {[[dict get $ports $partition "scan_in\[$chain\]"] getNet] ne $net} {
        flow_fail "$partition scan_in\[$chain\] is not chained as the RTL orders the partitions"
      }
      set net [[dict get $ports $partition "scan_out\[$chain\]"] getNet]
    }

    # Core flops of the stripe, then scan_out
    set out_net [free_output "scan_out\[$chain\]"]
    if {$out_net eq $net} {
      set net [new_net scan_u_group0_$chain]
      [dict get $ports u_group0 "scan_out\[$chain\]"] connect $net
    }
    set flops [order_stripe [lindex $stripes $chain] loop_south]
    set last_net [thread_chain $flops $net top$chain]
    [$block findBTerm "scan_out\[$chain\]"] connect $last_net
    odb::dbNet_destroy $out_net
    lappend chain_lengths [llength $flops]
  }

  # Chain 8 holds the register-port flops alone and shifts on regclk
  set flops [order_stripe [lindex [split_stripes $register_flops 1] 0] loop_south]
  set last_net [thread_chain $flops [port_net "scan_in\[8\]"] top8]
  set out_net [free_output "scan_out\[8\]"]
  [$block findBTerm "scan_out\[8\]"] connect $last_net
  odb::dbNet_destroy $out_net
  lappend chain_lengths [llength $flops]
}

# Buffer scan_en as a tree by location
# Leaves take at most 24 loads within 20 um, branches 16 leaves within 80 um and
# trunks 16 branches within 320 um, so that repair_design does not string the net
# into one long chain of repeaters.
proc location_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc buffer_level {loads bin fanout master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set step [ord::microns_to_dbu $bin]
  set groups {}
  foreach load $loads {
    lassign [location_of $load] x y
    dict lappend groups "[expr {$x / $step}],[expr {$y / $step}]" $load
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set chunk [lrange $members $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign [location_of $load] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
      set net [new_net ${prefix}_$index]
      [$buffer findITerm Y] connect $net
      foreach load $chunk {
        $load disconnect
        $load connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

# Take down the buffers that timing-driven placement put on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set nets [list $scan_enable]
set old_buffers {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
    } elseif {[regexp {^INV} $master]} {
      flow_fail "scan_en passes an inverter at [$inst getName]"
    } else {
      lappend loads $iterm
    }
  }
}
foreach load $loads {
  $load disconnect
  $load connect $scan_enable
}
set old_nets [lmap buffer $old_buffers {[$buffer findITerm Y] getNet}]
foreach buffer $old_buffers {
  odb::dbInst_destroy $buffer
}
foreach net [lsort -unique $old_nets] {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set leaves [buffer_level $loads 20.0 24 BUFx4_ASAP7_75t_R scan_en_leaf]
set branches [buffer_level $leaves 80.0 16 BUFx8_ASAP7_75t_R scan_en_branch]
set trunks [buffer_level $branches 320.0 16 BUFx8_ASAP7_75t_R scan_en_trunk]
foreach input $trunks {
  $input connect $scan_enable
}

# Keep repairs off the leaves and branches, whose wires are short
# Repairs would otherwise restring them by slack, which a constant net does not have.
# The trunk and port nets stay free for the repeaters that their length needs.
set_dont_touch [get_cells {scan_en_leaf_* scan_en_branch_*}]
set_dont_touch [get_nets {scan_en_leaf_* scan_en_branch_*}]
puts "Scan enable: [llength $loads] loads under [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers"

global_connect
puts "Scan stitch: [llength $chain_lengths] chains of $chain_lengths flops"
