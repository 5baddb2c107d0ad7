# Port slack of the timing model

# VIEWS_SESSION is "reference" for the flat netlist with its SPEF, which
# gives the clock arrival at the SDC's reference pin, or "model" for the
# wrapper top around the model, which gives each port's worst slack.
source [file join [file dirname [info script]] views_ports.tcl]

# Read the technology and the cells, whose output-pin timing groups are harmless
suppress_message STA 1212
read_kit

if {$::env(VIEWS_SESSION) eq "reference"} {
  # Link the netlist with its parasitics
  read_flat

  # Report the early and late clock arrival at the reference pin
  puts "views: step timing"
  with_output_to_variable text {report_arrival -digits 6 [get_pins $::env(VIEWS_REFERENCE)]}
  if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "views: no clock arrival at $::env(VIEWS_REFERENCE)"
  }
  fact reference $::env(VIEWS_REFERENCE) $early $late
} else {
  # Link a top around the abstract and the model
  read_model_top
  puts "views: step constraints"
  read_sdc $::env(VIEWS_SDC)

  # Mark the clock sources, whose paths are no port paths
  puts "views: step timing"
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
      fact clock_port [get_full_name $source]
    }
  }

  # Write the worst setup and hold path of every other port, over all path groups
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      fact port $name $direction $side {*}[worst_path $option $port $side]
    }
  }
}
close $facts
puts "views: step done"
