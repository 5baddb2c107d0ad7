# Synthesis of marfa_corr

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set stages $::env(SYNTH_STAGES)
file mkdir $reports
puts "synthesis: $top into $netlist"

# Read the cells, memories last
# The first library sets the units, ps and fF.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar flops without a scan twin
# Only DFFHQN has one (SDFH, also QN only), which the floorplan swaps in.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Keep the clock gates to the one the RTL instantiates
set_dont_use {ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# Bar what the layout's repairs may not add
# RVT serves only as the driver model at the inputs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Read the sources in the order of the file list
set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
  lappend sources $line
}
close $list
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$sources

# Keep every register of the RTL under its name and uninverted, so that the
# sign-off's register check can pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Leave the layout 5% of each register-to-register path
set_layout_estimate -figures {derate 0.05}

# Constrain by the functional mode
# A copy of the constraints outside constraints/ (a derivative's own clock)
# still sources the shared file from there, which takes a read folder.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
file delete -force $stages
synthesize -stages $stages

# Report cells, area and slack
report_results > $reports/1_synth_results.rpt
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_checks -path_count 5 -format end > $reports/1_synth_ends.rpt
report_checks -path_count 5 > $reports/1_synth_paths.rpt
report_estimate -path_count 4 > $reports/1_synth_estimate.rpt
report_check_types > $reports/1_synth_electrical.rpt

# Count cells by top-level instance
# Registers, clock gates and macros carry their instance in their names. Logic
# goes to the unit whose registers, gates, macros or ports it feeds, and to the
# first of these in name order where several units share it.
set units [dict create]
set owner [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    dict set owner $name $unit
    dict incr units $unit 0
  }
}
set endpoints [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] ne "input"} continue
  set cell_name [get_full_name [$pin instance]]
  if {![dict exists $owner $cell_name]} continue
  dict lappend endpoints [dict get $owner $cell_name] $pin
}
foreach unit [lsort [dict keys $endpoints]] {
  foreach cell [get_fanin -to [dict get $endpoints $unit] -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name $unit
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name top
    }
  }
}
set counts [dict create]
set total [dict create cells 0 registers 0 area 0.0 macros 0 macro_area 0.0]
foreach unit [concat [dict keys $units] top] {
  dict set counts $unit [dict create cells 0 registers 0 area 0.0 macros 0 macro_area 0.0]
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "top"}]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set fields {macros macro_area}
  } else {
    set fields {cells area}
    if {[dict exists $registers $name]} {
      dict set counts $unit registers [expr {[dict get $counts $unit registers] + 1}]
      dict incr total registers
    }
  }
  lassign $fields count_field area_field
  dict set counts $unit $count_field [expr {[dict get $counts $unit $count_field] + 1}]
  dict set counts $unit $area_field [expr {[dict get $counts $unit $area_field] + $area}]
  dict incr total $count_field
  dict set total $area_field [expr {[dict get $total $area_field] + $area}]
}
set report [open $reports/1_synth_units.rpt w]
set row "%-16s %8s %10s %12s %7s %12s"
puts $report [format $row instance cells registers "area (um2)" macros "macro area"]
foreach unit [concat [lsort [dict keys $units]] top total] {
  if {$unit eq "total"} {
    set figures $total
  } else {
    set figures [dict get $counts $unit]
  }
  puts $report [format "%-16s %8d %10d %12.1f %7d %12.1f" $unit {*}[lmap field {cells registers area macros macro_area} {dict get $figures $field}]]
}
close $report
puts "synthesis: [dict get $total cells] cells, [format %.1f [dict get $total area]] um2 of cells and [format %.1f [dict get $total macro_area]] um2 of macros, worst slack [format %.1f [worst_slack -max]] ps"

write_netlist $netlist
