# Standard-cell power from simulation activity

# Timing views of the chosen corner, whose output-pin timing groups are harmless
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Design and wires: extracted SPEF, a placement estimate from the DEF, or pin loads alone
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
set wires $::env(POWER_WIRES)
if {$wires eq "def"} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# Clock from the mode's constraints, or the core clock alone
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
  read_sdc $::env(POWER_SDC)
} else {
  create_clock -name clk -period $::env(POWER_PERIOD_PS) [get_ports clk]
}

if {$wires eq "spef"} {
  read_spef $::env(POWER_SPEF)
} elseif {$wires eq "def"} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# Activity of the bench's window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_activity_annotation
report_power

# Print the groups in mW for the driver: internal, switching, leakage, total
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
foreach group $groups {
  set offset [expr {4 * [lsearch $groups $group]}]
  set figures {}
  foreach value [lrange $values $offset [expr {$offset + 3}]] {
    lappend figures [format %.6f [expr {$value * 1e3}]]
  }
  puts "power group $group [join $figures { }]"
}
