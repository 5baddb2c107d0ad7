# Routing stage

set start [clock seconds]
source flow/load.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_ROUTING_LAYERS)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

source flow/procs.tcl

# Put every macro's signal pins on their layer's tracks
# Macros stacked on the row grid meet the M4 tracks only every 2.16 um, and
# the router finds no way into a pin that lies between tracks. The move is
# under one pitch, so the macro stays inside its halo, and the grid's vias
# onto its supply pins move with it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set shift {}
  set aligned 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset [expr {($center - [lindex $tracks 0]) % $step}]
    set move [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    if {![dict exists $shift $axis]} {
      dict set shift $axis $move
    } elseif {[dict get $shift $axis] != $move} {
      set aligned 0
    }
  }
  set dx [expr {[dict exists $shift x] ? [dict get $shift x] : 0}]
  set dy [expr {[dict exists $shift y] ? [dict get $shift y] : 0}]
  if {!$aligned} {
    puts "macro [$inst getName]: pins lie on no common track offset, left in place"
    continue
  }
  if {$dx == 0 && $dy == 0} continue
  set outline [$inst getBBox]
  set supply_layer {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
      set supply_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    }
  }
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        lassign [$sbox getViaXY] x y
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne [$supply_layer getName]} continue
        lappend vias [list $swire $via $x $y [$sbox getWireShapeType]]
        odb::dbSBox_destroy $sbox
      }
    }
  }
  foreach entry $vias {
    lassign $entry swire via x y shape
    odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $shape
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
  puts "macro [$inst getName]: moved by ($dx, $dy) database units onto the tracks, [llength $vias] grid vias with it"
}

# Keep back a share of each layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Route globally, and stop on overflow
set congestion $reports/5_route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "global route failed: $message"
  puts "see $congestion"
  write_db $results/5_route_failed.odb
  exit 1
}
puts "global route done at [expr {[clock seconds] - $start}] s"
report_wire_length -global_route -summary
estimate_parasitics -global_routing
set global_slack [report_slack "global route"]

# Repair on the global routes where setup or hold fail
# Only moved and new cells are routed again, inside the incremental session.
lassign $global_slack setup_slack setup_tns hold_fast hold_fast_tns hold_slow
set repaired 0
if {$setup_slack < $::env(ROUTE_REPAIR_SETUP) || min($hold_fast, $hold_slow) < $::env(ROUTE_REPAIR_HOLD)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  detailed_placement
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    puts "global route after repair failed: $message"
    write_db $results/5_route_failed.odb
    exit 1
  }
  estimate_parasitics -global_routing
  set global_slack [report_slack "global route, repaired"]
  set repaired 1
}

# Stop ahead of detailed routing if setup is far from met
lassign $global_slack setup_slack
if {$setup_slack < $::env(ROUTE_SETUP_FLOOR)} {
  puts [format "setup slack %.1f ps is under %s ps after global route: no detailed routing" $setup_slack $::env(ROUTE_SETUP_FLOOR)]
  write_db $results/5_route_failed.odb
  exit 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/5_global_route_hold.rpt

# Route in detail
set drc_file $reports/5_route_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
puts "detailed route done at [expr {[clock seconds] - $start}] s"

# Count the violations that are left, and the signal wire
set violations [count_violations $drc_file]
puts "router violations left: $violations"
set block [ord::get_db_block]
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}
set wire_length [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]
write_db $results/5_route.odb
write_def $results/5_route.def

# Time the extracted wires, one read of the parasitics for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route.spef
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
set routed_slack [report_slack "detailed route, extracted"]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/5_route_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_limits.rpt
report_wire_length -detailed_route -summary > $reports/5_route_wire.rpt
set clock_report_file $reports/5_route_clock.rpt
source flow/clock_report.tcl

# Sum up
lassign $global_slack global_setup global_setup_tns global_hold
lassign $routed_slack setup_slack setup_tns hold_fast hold_fast_tns hold_slow
set summary [open $reports/5_route.rpt w]
foreach line [list \
  [format "global route setup WNS   %8.1f ps (slow)" $global_setup] \
  [format "global route hold WNS    %8.1f ps (fast)" $global_hold] \
  [format "repaired at global route %8s" [expr {$repaired ? "yes" : "no"}]] \
  [format "setup WNS, slow corner   %8.1f ps" $setup_slack] \
  [format "setup TNS, slow corner   %8.1f ps" $setup_tns] \
  [format "hold WNS, fast corner    %8.1f ps" $hold_fast] \
  [format "hold TNS, fast corner    %8.1f ps" $hold_fast_tns] \
  [format "hold WNS, slow corner    %8.1f ps" $hold_slow] \
  [format "global route overflow    %8d    (the stage stops on any)" 0] \
  "router violations        [format %8d $violations]" \
  [format "signal wire length       %8.0f um" $wire_length] \
  "stage time               [format %8d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
close $summary
puts "route stage took [expr {[clock seconds] - $start}] s"
