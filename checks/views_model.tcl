# Abstract and timing model in a wrapper top

source [file join [file dirname [info script]] views_ports.tcl]

# Read the technology, the cells and the port driver's timing
read_kit

# Read the abstract and the model, and link a top around them
read_model_top

# List the abstract's outline, pins and obstructions
puts "views: step listing"
set master [[ord::get_db] findMaster $::env(VIEWS_DESIGN)]
if {$master eq "NULL"} {
  error "views: the LEF has no macro $::env(VIEWS_DESIGN)"
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
fact outline [$master getType] [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  fact lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [llength $layers] \
    [join [lsort -unique $layers] ,]
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend blocked [$layer getName]
  }
}
fact obstruction [join [lsort -unique $blocked] ,]

# List the model's pins as linked in the wrapper
set instance [get_cells $::env(VIEWS_INSTANCE)]
fact model_cell [get_property [get_property $instance liberty_cell] name]
foreach pin [get_pins -of_objects $instance] {
  fact lib_pin [get_property $pin lib_pin_name] [get_property $pin direction]
}

# Apply the port budgets and time the ports
puts "views: step constraints"
read_sdc $::env(VIEWS_SDC)
puts "views: step timing"
report_port_groups $::env(VIEWS_GROUPS)
close $facts
puts "views: step done"
