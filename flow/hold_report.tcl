# Hold repair report

# Load the fast corner alone, so that no slow latency mixes in
set_thread_count $::env(NUM_CORES)
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/7_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
read_spef -corner fast $::env(FINAL_SOURCE_SPEF)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_final_hold_cells.rpt w]
puts $report [format "hold WNS, fast corner %.1f ps" [worst_slack -min]]

# Follow a cell's output through further repair cells to the first other pin
proc first_sink {inst} {
  for {set step 0} {$step < 32} {incr step} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match "hold*" [$load getName]]} {
        return [list [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]]
      }
      set next $load
    }
    if {$next eq ""} {
      return [list "port" [[lindex [$net getBTerms] 0] getName] "port"]
    }
    set inst $next
  }
  return "chain too long"
}

# Count the repair cells by the register group and pin that they serve
set groups [dict create]
set kinds [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  lassign [first_sink $inst] name pin master
  regsub -all {\[[0-9]+\]} [string map {\\ {}} $name] {[*]} group
  regsub {\$_[A-Z0-9_]+$} $group {} group
  regsub -all {_[0-9]+_$} $group {_N_} group
  if {$master eq "port"} {
    set kind port
  } elseif {[string match "fakeram*" $master]} {
    set kind macro
  } elseif {$pin eq "SI"} {
    set kind scan
  } elseif {$pin eq "D"} {
    set kind data
  } else {
    set kind logic
  }
  dict incr groups "$kind $group"
  dict incr kinds $kind
}
puts $report "repair cells: $total"
puts $report "by the pin served: [join [lmap kind {macro data scan logic port} {format "%s %d" $kind \
  [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]}] {, }]"
set rows {}
dict for {group count} $groups {
  lappend rows [list $count $group]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 24] {
  puts $report [format "%6d  %s" {*}$row]
}

# Compare the clock arrival at the accumulators and at the dump segments
proc arrival_range {pattern} {
  set values {}
  foreach pin [get_pins -quiet $pattern] {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {[llength $values] == 0} {
    return "no pins"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%4d pins, %.1f to %.1f ps, mean %.1f ps" [llength $values] [lindex $sorted 0] \
    [lindex $sorted end] [expr {$sum / [llength $values]}]]
}
puts $report "clock arrival, late, at the registers' clock pins"
foreach segment [get_cells u_dump_out.g_segment*.u_segment_gate.u_icg] {
  regexp {g_segment\[([0-9]+)\]} [get_full_name $segment] -> lane
  puts $report "  lane $lane accumulators  [arrival_range g_lane\\\[$lane\\\].u_lane.accumulator_*/CLK]"
  puts $report "  lane $lane dump segment  [arrival_range u_dump_out.g_segment\\\[$lane\\\].segment_data*/CLK]"
}
close $report

# Show the worst capture of an accumulator into the chain, with both clock paths
report_checks -path_delay min -from [get_pins g_lane*.u_lane.accumulator_*/CLK] \
  -to [get_pins u_dump_out.g_segment*.segment_data*/D] -format full_clock_expanded -digits 1 \
  >> $::env(REPORTS_DIR)/7_final_hold_cells.rpt
