# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops where the first placement left them, with the
# clock net that each one hangs on
set flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_TWIN_PREFIX)* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst {*}[center $inst] [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: $total scan flops for $chain_count chains"
}

# Cut the core into strips of equal flop count from west to east
# Inside a strip the chain takes the flops of one clock net after another,
# from north to south. A hop between two clock gates shares only the top of
# the tree, and the derates on the rest of both branches cost it 10 to 20 ps
# of hold at the fast corner, where a hop inside one gate's group shares its
# subtree.
set flops [lsort -integer -index 1 $flops]
set chains {}
set sync_ends 0
set clock_nets [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set strip [lrange $flops [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  set groups [dict create]
  foreach flop $strip {
    dict lappend groups [lindex $flop 3] $flop
    dict set clock_nets [lindex $flop 3] 1
  }
  set order {}
  dict for {net members} $groups {
    set y 0
    foreach flop $members {
      incr y [lindex $flop 2]
    }
    lappend order [list $net [expr {$y / [llength $members]}]]
  }
  set chain {}
  set downward 1
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set members [lsort -integer -index 2 [dict get $groups [lindex $entry 0]]]
    if {$downward} {
      set members [lreverse $members]
    }
    lappend chain {*}$members
    set downward [expr {!$downward}]
  }

  # Move a synchronizer's first stage away from the chain's end
  set last [llength $chain]
  while {$last > 0 && [string match $::env(SCAN_SYNC_PATTERN) [[lindex $chain $last-1 0] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan stitch: chain $k holds only synchronizer stages"
  }
  if {$last < [llength $chain]} {
    set chain [concat [lreplace $chain $last-1 $last-1] [list [lindex $chain $last-1]]]
    incr sync_ends
  }
  lappend chains [lmap flop $chain {lindex $flop 0}]
}

# Link scan_in to SI, each QN to the next SI, the last QN to scan_out
set report [open $::env(REPORTS_DIR)/3_place_scan_chains.rpt w]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net "$::env(SCAN_IN_PORT)\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Cut the tie on scan_out and drive the port from the chain's end
  set out_net [port_net "$::env(SCAN_OUT_PORT)\[$k\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer "$::env(SCAN_OUT_PORT)_buffer_$k"]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[center [lindex $chain end]]
    $buffer setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && $tie_net ne $previous} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report [format "chain %2d  %5d flops  first %s  last %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# Split sinks into groups of nearby pins by halving the wider side at the median
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $fanout] [split_sinks [lrange $sorted $half end] $fanout]]
}

# Build the scan enable tree over every SE pin, clock gates included
set enable_net [port_net $::env(SCAN_ENABLE_PORT)]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [list $iterm {*}[center [$iterm getInst]]]
}
foreach chain $chains {
  foreach inst $chain {
    lappend sinks [list [$inst findITerm SE] {*}[center $inst]]
  }
}
set enable_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set buffers 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $::env(SCAN_ENABLE_FANOUT)] {
    # Name buffers and nets apart, since parasitics and netlist readers
    # confuse an instance with a net of the same name
    set buffer [odb::dbInst_create $block $enable_buffer "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $enable_net
}

# Keep the leaf clusters as built, which the repairs would otherwise fold into
# one deep tree, and leave the long upper nets to them
set_dont_touch [get_cells scan_enable_buffer_0_*]
set_dont_touch [get_nets scan_enable_0_*]

puts "scan stitch: $total flops of [dict size $clock_nets] clock nets in $chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]],\
 $sync_ends synchronizer ends moved, $buffers scan enable buffers in $level levels"
