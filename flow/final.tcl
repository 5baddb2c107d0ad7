# Final stage

set start [clock seconds]
source flow/load.tcl
source flow/procs.tcl
read_db $::env(FINAL_SOURCE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set faults {}

# Fill the gaps in every row, around the taps
# A metal-only change starts from a filled base, whose fill stays as it is.
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    set filled 1
    break
  }
}
if {!$filled} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# Check every supply pin and both nets
set open_supplies [count_open_supplies]
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/7_final_grid_$net.rpt} message]} {
    lappend faults "supply $net: $message"
  }
}

# Time the routed wires, one read of the parasitics for each corner
read_spef -corner slow $::env(FINAL_SOURCE_SPEF)
read_spef -corner fast $::env(FINAL_SOURCE_SPEF)
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/7_final_hold.rpt
set setup_slack [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]

# Give the top straps their resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# Set the power that the drop is estimated at
# Cells switch at a uniform activity, and each macro draws the specification's figure.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_POWER) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(MACRO_POWER) $master] -corner slow
    incr macros
  }
}
report_power -corner slow > $reports/7_final_power.rpt

# Estimate the static drop on each rail, fed at the M9 straps
set supply $::env(IR_SUPPLY)
set drops {}
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
      -voltage_file $reports/7_final_ir_$net.csv
  }
  puts $text
  regexp {Total power\s*:\s*([-\d.eE+]+)} $text -> power
  if {[regexp {Worstcase IR drop:\s+([-\d.eE+]+)} $text -> drop]} {
    dict set drops $net $drop
  } else {
    lappend faults "no drop read for $net"
    dict set drops $net -1
  }
}

# Report the drop against the limit
# A drop over the limit is listed as a miss, not a fault, since sign-off judges the drop itself.
set ir [open $reports/7_final_ir.rpt w]
puts $ir [format "power at the slow corner  %.2f mW, activity %s, %d macros at the specification's figures" \
  [expr {$power * 1e3}] $::env(IR_ACTIVITY) $macros]
set misses {}
dict for {net drop} $drops {
  set percent [expr {100.0 * $drop / $supply}]
  puts $ir [format "%-4s worst static drop  %.2f mV  %.2f %% of %.2f V, limit %.1f %%" \
    $net [expr {$drop * 1e3}] $percent $supply $::env(IR_DROP_LIMIT)]
  if {$percent > $::env(IR_DROP_LIMIT)} {
    lappend misses [format "static drop on %s is %.2f %%, over the limit of %.1f %%" $net $percent $::env(IR_DROP_LIMIT)]
  }
}
close $ir

# Write the layout and the netlist with scan, without the fill
write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/7_final.v

# Sum up
set summary [open $reports/7_final.rpt w]
foreach line [list \
  [format "setup WNS, slow corner   %8.1f ps" $setup_slack] \
  [format "setup TNS, slow corner   %8.1f ps" $setup_tns] \
  [format "hold WNS, fast corner    %8.1f ps" $hold_fast] \
  [format "hold WNS, slow corner    %8.1f ps" $hold_slow] \
  [format "VDD static drop          %8.2f %%" [expr {100.0 * [dict get $drops VDD] / $supply}]] \
  [format "VSS static drop          %8.2f %%" [expr {100.0 * [dict get $drops VSS] / $supply}]] \
  "stage time               [format %8d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
foreach miss $misses {
  puts "miss: $miss"
  puts $summary "miss: $miss"
}
foreach fault $faults {
  puts "fault: $fault"
  puts $summary "fault: $fault"
}
close $summary
puts "final stage took [expr {[clock seconds] - $start}] s"
