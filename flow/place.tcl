# Placement stage

set start [clock seconds]
source flow/load.tcl
source flow/procs.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Read the constraints, noting every query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command _sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [_sdc_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command {}
  rename _sdc_$command $command
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Place the cells, timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
puts "first global placement done at [expr {[clock seconds] - $start}] s"

source flow/scan_stitch.tcl

# Place again around the scan wiring
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
puts "second global placement done at [expr {[clock seconds] - $start}] s"

# Repair slew, load and setup at the slow corner, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Spare cell islands, legalized with the rest and then fixed in place
source flow/spares.tcl
set spare_islands [spare_place_islands]
detailed_placement
set spare_count [spare_lock]
global_connect
check_placement -verbose
estimate_parasitics -placement
puts "repair and legalization done at [expr {[clock seconds] - $start}] s"

# Report slack with ideal clocks, setup at the slow corner and hold at the fast one
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/3_place_hold.rpt
set setup_slack [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
report_design_area

# Count the SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
check_setup -unconstrained_endpoints -verbose > $reports/3_place_unconstrained.rpt

# Count the faults that stop the stage
# An endpoint that the check lists still counts as timed when a path delay
# bounds it, as set_max_delay does the reset pins' first synchronizer stage.
# Any other text from the check is a fault, so that no change of its wording passes.
set faults {}
set unconstrained {}
set check [open $reports/3_place_unconstrained.rpt]
foreach line [split [string trim [read $check]] \n] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> name]} {
    # A spare flop's pins, tied low and unclocked, are no endpoints of the design
    if {[is_spare [lindex [split $name /] 0]]} continue
    regsub -all {([][])} $name {\\\1} pattern
    set endpoint [get_pins -quiet $pattern]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $pattern]
    }
    if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay min_max]] == 0} {
      lappend unconstrained $name
    }
    continue
  }
  if {$line ne ""} {
    lappend faults "endpoint check: $line"
  }
}
close $check
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
if {[llength $unmatched] > 0} {
  lappend faults "[llength $unmatched] constraint queries match nothing: [join $unmatched {; }]"
}

# Check the macros: fixed, inside the core, on the site grid, apart, R0 or MY
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Trace the scan enable tree as the repairs left it
set se_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![is_spare [$inst getName]]} {
    incr se_pins
  }
}
set nets [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
set reached 0
set widest 0
set levels 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr levels
}
if {$reached != $se_pins || $levels < 2} {
  lappend faults "scan enable reaches $reached of $se_pins SE pins in $levels levels"
}

# Check every supply pin and both nets
set open_supplies [count_open_supplies]
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

# Count the spares and list the islands, node and placed centre in um
set spare_expected 0
foreach {kind master count} [spare_kinds] {
  incr spare_expected $count
}
set spare_expected [expr {[llength $spare_islands] * ($spare_expected + 1)}]
if {$spare_count != $spare_expected} {
  lappend faults "$spare_count spare cells placed, $spare_expected planned"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set island_file [open $reports/3_place_spare_islands.rpt w]
puts $island_file "# island node_x node_y placed_x placed_y (um)"
foreach island $spare_islands {
  lassign $island name node_x node_y x y
  puts $island_file [format "%s %.3f %.3f %.3f %.3f" $name \
    [expr {double($node_x) / $units}] [expr {double($node_y) / $units}] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $island_file

# Sum up
set summary [open $reports/3_place.rpt w]
foreach line [list \
  [format "setup WNS, slow corner   %8.1f ps" $setup_slack] \
  [format "setup TNS, slow corner   %8.1f ps" $setup_tns] \
  [format "hold WNS, fast corner    %8.1f ps" $hold_slack] \
  [format "setup goal               %8.1f ps" $::env(PLACE_SLACK_GOAL)] \
  [format "SLVT share               %8.1f %%" [expr {100.0 * $slvt / $cells}]] \
  "scan enable tree         [format %8d $levels] levels, at most $widest loads a net" \
  "spare cells              [format %8d $spare_count] in [llength $spare_islands] islands" \
  "unconstrained endpoints  [format %8d [llength $unconstrained]]" \
  "unmatched queries        [format %8d [llength $unmatched]]" \
  "stage time               [format %8d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
foreach fault $faults {
  puts "fault: $fault"
  puts $summary "fault: $fault"
}
close $summary
if {$setup_slack < $::env(PLACE_SLACK_GOAL)} {
  puts "placed setup slack misses the goal of $::env(PLACE_SLACK_GOAL) ps: see $reports/3_place_setup.rpt"
}

# Keep a failed placement apart, so that make builds it again
if {[llength $faults] > 0} {
  write_db $::env(RESULTS_DIR)/3_place_failed.odb
  write_def $::env(RESULTS_DIR)/3_place_failed.def
  puts "place stage failed after [expr {[clock seconds] - $start}] s"
  exit 1
}
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
puts "place stage took [expr {[clock seconds] - $start}] s"
