# ECO stage

set start [clock seconds]
source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_ROUTING_LAYERS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

source flow/procs.tcl

# Time the routed wires, one read of the parasitics for each corner
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
set before [report_slack "before the ECO"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits_before.rpt

# Record every cell with its master, place and nets
set cells {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Repair slew, load, setup and hold on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Sort the cells into added, removed and resized
set added {}
set resized {}
set changed {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells $name]} {
    lappend added $name
    dict set changed $name 1
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set changed $name 1
  }
}
set removed [lmap name [dict keys $cells] {
  if {[dict exists $present $name]} continue
  set name
}]

# Legalize the new and resized cells alone
# Every other placed cell is locked meanwhile, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Find the nets whose pins changed or moved
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touches [dict exists $changed $name]
  if {!$touches && [dict exists $cells $name]} {
    lassign [dict get $cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
      set touches 1
    }
  }
  if {!$touches} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $removed {
  foreach net_name [lindex [dict get $cells $name] 3] {
    dict set touched $net_name 1
  }
}

# Take the wires off the touched nets and route them again
set rerouted 0
dict for {net_name flag} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
puts [format "ECO: %d cells added, %d removed, %d resized, %d moved, %d nets to route again" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $rerouted]

set violations 0
if {$rerouted > 0} {
  set drc_file $reports/6_eco_drc.rpt
  detailed_route \
    -output_drc $drc_file \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
  set violations [count_violations $drc_file]
}
write_db $results/6_eco.odb
write_def $results/6_eco.def

# Time the result, from a new extraction if anything changed
if {$rerouted > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
  read_spef -corner slow $results/6_eco.spef
  read_spef -corner fast $results/6_eco.spef
} else {
  file copy -force $results/5_route.spef $results/6_eco.spef
}

# Give the endpoints that sign-off reads lower one more delay cell
# The new cells are legalized with every other cell locked, and only the nets
# that they cut are routed again.
set late {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(LATE_HOLD_MACRO)] {
  set pin [get_property $path endpoint]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set limit [expr {$master in $::env(MACRO_MASTERS) ? $::env(LATE_HOLD_MACRO) : $::env(LATE_HOLD_OTHER)}]
  if {[get_property $path slack] < $limit} {
    lappend late [get_full_name $pin]
  }
}
if {[llength $late] > 0} {
  global_route -start_incremental
  unset_dont_use $::env(LATE_HOLD_CELL)
  set late_nets {}
  foreach name $late {
    set buffer [insert_buffer -buffer_cell $::env(LATE_HOLD_CELL) -load_pins [get_pins $name] \
      -buffer_name late_hold -net_name late_hold]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set late_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set_dont_use $::env(LATE_HOLD_CELL)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match late_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  dict for {net_name flag} $late_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_late_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  incr violations [count_violations $reports/6_eco_late_drc.rpt]
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
  read_spef -corner slow $results/6_eco.spef
  read_spef -corner fast $results/6_eco.spef
  set added [concat $added [lmap name $late { string cat "late hold before $name" }]]
}
puts "ECO: [llength $late] endpoints took a late hold cell"

set after [report_slack "after the ECO"]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits.rpt

# List the changes and sum up
set summary [open $reports/6_eco.rpt w]
lassign $before setup_before tns_before hold_before hold_tns_before hold_slow_before
lassign $after setup_after tns_after hold_after hold_tns_after hold_slow_after
foreach line [list \
  [format "%-24s %10s %10s" "" before after] \
  [format "%-24s %10.1f %10.1f ps" "setup WNS, slow corner" $setup_before $setup_after] \
  [format "%-24s %10.1f %10.1f ps" "setup TNS, slow corner" $tns_before $tns_after] \
  [format "%-24s %10.1f %10.1f ps" "hold WNS, fast corner" $hold_before $hold_after] \
  [format "%-24s %10.1f %10.1f ps" "hold TNS, fast corner" $hold_tns_before $hold_tns_after] \
  [format "%-24s %10.1f %10.1f ps" "hold WNS, slow corner" $hold_slow_before $hold_slow_after] \
  "cells added              [format %10d [llength $added]]" \
  "cells removed            [format %10d [llength $removed]]" \
  "cells resized            [format %10d [llength $resized]]" \
  "cells moved              [format %10d [llength $moved]]" \
  "nets routed again        [format %10d $rerouted]" \
  "late hold cells          [format %10d [llength $late]]" \
  "router violations        [format %10d $violations]" \
  "stage time               [format %10d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $summary "$kind $name"
  }
}
close $summary
puts "eco stage took [expr {[clock seconds] - $start}] s"
