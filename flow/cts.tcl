# Clock tree stage

set start [clock seconds]
source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_ROUTING_LAYERS)
set reports $::env(REPORTS_DIR)

# Put a buffer between every switching port and its logic
# Buffers that synthesis or the repairs left on some ports stay, and the
# clock, constant and scan enable ports are left out.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# Price clock wires on the trunk's layer
# The platform's clock value (51 ohm/um) is that of the lowest layers, which the trunk does not use.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build one balanced tree from the clock port
# The macros stay on the tree as sinks, since the tree builder balances them
# against the registers that drive them. The clock report checks each macro.
# CTS_ARGS carries the tool's own options, such as its skew bound.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  {*}$cts_args
report_cts -out_file $reports/4_cts_tree.rpt
puts "clock tree built at [expr {[clock seconds] - $start}] s"

# Clock the macros ahead of the registers that drive them
# A macro input needs 50 ps of hold, more than a scan flop's clock to output,
# so each input took a hold cell while the tree clocked the macros with the
# registers. Paths into and out of the macros keep over 90 ps of setup.
# The tree drives each macro through a chain of buffers of its own. The
# macro's clock pin moves up that chain, buffer by buffer, as long as the
# arrival at the buffer's input lies at most MACRO_CLOCK_ADVANCE (ps, slow
# corner) ahead of the macro's, and the buffers that it passes are removed.
# The pin never joins a net that drives other sinks, whose latency it would
# change. With MACRO_CLOCK_BRANCH set, each macro takes a branch of its own
# instead (flow/macro_branch.tcl).
if {$::env(MACRO_CLOCK_BRANCH) ne ""} {
  source flow/macro_branch.tcl
} elseif {$::env(MACRO_CLOCK_ADVANCE) > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set removed 0
  foreach macro $macros {
    set clock_iterm [$macro findITerm $::env(MACRO_CLOCK_PIN)]
    set macro_pin [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)]
    set macro_arrival [get_property $macro_pin arrival_max_rise]
    set net [$clock_iterm getNet]
    set passed {}
    set target $net
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2
          || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set input ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {[llength [[$input getNet] getITerms]] != 2} {
        break
      }
      set input_pin [get_pins [$buffer getName]/[[$input getMTerm] getName]]
      if {$macro_arrival - [get_property $input_pin arrival_max_rise] > $::env(MACRO_CLOCK_ADVANCE)} {
        break
      }
      lappend passed $buffer
      set net [$input getNet]
      set target $net
    }
    if {[llength $passed] == 0} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $target
    # Remove the passed buffers from the macro upwards while they drive nothing
    foreach buffer $passed {
      set output "NULL"
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        break
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    estimate_parasitics -placement
    set new_arrival [get_property [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)] arrival_max_rise]
    puts [format "macro clock: %s moved up %d buffers, %.1f ps earlier at the slow corner" \
      [$macro getName] [llength $passed] [expr {$macro_arrival - $new_arrival}]]
  }
  puts "macro clock: $removed tree buffers removed"
}

# Count the cells, to tell each repair's share
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

# Take the tree's latencies into the port budgets
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set tree_setup [worst_slack -max -corner slow]
set tree_hold_fast [worst_slack -min -corner fast]
set tree_hold_slow [worst_slack -min -corner slow]
puts [format "after the tree: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $tree_setup $tree_hold_fast $tree_hold_slow]

# Repair slew, load and setup
set cells_before [count_cells]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
set cells_setup [count_cells]

# Repair hold at both corners, with the delay cells freed for this step alone
# Scan hops between gated subtrees share little of the tree, so the clock
# derates cost them 10 to 20 ps of hold each. A delay cell covers that in
# one cell where a plain buffer often takes two.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
set cells_hold [count_cells]
puts "repairs done at [expr {[clock seconds] - $start}] s"

# Legalize and check
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report slack with the tree, setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt
set setup_slack [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_fast_tns [total_negative_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
report_design_area

# Measure the tree
set clock_report_file $reports/4_cts_clock.rpt
source flow/clock_report.tcl

# Sum up
set summary [open $reports/4_cts.rpt w]
foreach line [list \
  [format "setup WNS, slow corner   %8.1f ps  (%.1f before repair)" $setup_slack $tree_setup] \
  [format "setup TNS, slow corner   %8.1f ps" $setup_tns] \
  [format "hold WNS, fast corner    %8.1f ps  (%.1f before repair)" $hold_fast $tree_hold_fast] \
  [format "hold TNS, fast corner    %8.1f ps" $hold_fast_tns] \
  [format "hold WNS, slow corner    %8.1f ps  (%.1f before repair)" $hold_slow $tree_hold_slow] \
  "cells added, slew, setup [format %8d [expr {$cells_setup - $cells_before}]]" \
  "cells added by hold      [format %8d [expr {$cells_hold - $cells_setup}]]" \
  "stage time               [format %8d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
close $summary

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
puts "cts stage took [expr {[clock seconds] - $start}] s"
