# Flat timing of the scan netlist view

# The read-back script sets every VIEWS_* variable and reads the log by the
# step lines that start with "views:".
source [file join [file dirname [info script]] views_ports.tcl]

# Read the kit, whose output-pin timing groups are harmless
suppress_message STA 1212
read_kit

# Read the views
read_flat
puts "views: step timing"

# Sort the drivers without parasitics into unused outputs and real misses
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "views: cannot read report_parasitic_annotation"
}
set unused 0
set missed {}
# An output that the netlist leaves unconnected has no net at all, which the
# timer names NULL.
foreach name [regexp -all -inline {\S+/\S+} $text] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || $net eq "NULL")} {
    incr unused
  } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unused
  } else {
    lappend missed $name
  }
}
fact annotation $count $unused {*}$missed
fact nets [llength [get_nets *]]

# Find the clock arrival at the pin that the port budgets count from
if {$::env(VIEWS_REFERENCE) ne ""} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $::env(VIEWS_REFERENCE)]}
  if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "views: no clock arrival at $::env(VIEWS_REFERENCE)"
  }
  fact reference $::env(VIEWS_REFERENCE) $early $late
}

# Report the worst slack of the block, which also times every pin
fact worst max [worst_slack -max]
fact worst min [worst_slack -min]

# Count the registers that a rising edge of the clock reaches
# The kit's clock gate passes no rising edge while its test enable is held
# high, so in the shift mode the registers behind clock gates stay untimed.
set registers [all_registers -edge_triggered -clock_pins]
set clocked 0
foreach pin $registers {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp { clk \^ \(clock} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  incr clocked $found
}
fact registers [llength $registers] $clocked

# Report the worst slack of each port group
report_port_groups $::env(VIEWS_GROUPS)
close $facts
puts "views: step done"
