# Clock tree report

# Read a rising edge's latency at a clock pin, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clock_block [ord::get_db_block]
set clock_corners [lmap scene [sta::scenes] {$scene name}]
set clock_period [get_property [lindex [all_clocks] 0] period]
set report [open $clock_report_file w]

# Sort the clock pins into registers and macros
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$clock_block findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  dict set register_pins [file dirname $name] $pin
}
foreach inst [$clock_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      dict set macro_pins [$inst getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Measure every register's latency at each corner
set latency {}
foreach corner $clock_corners {
  dict for {name pin} $register_pins {
    set value [clock_latency $pin $corner]
    if {$value ne ""} {
      dict set latency $corner $name $value
    }
  }
}

# Summarize insertion delay and spread
puts $report "Register clock pins, latency of the rising edge in ps (midway between early and late)"
puts $report [format "%-8s %8s %8s %8s %8s %8s" corner pins min mean max spread]
foreach corner $clock_corners {
  set values [dict values [dict get $latency $corner]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set clock_mean($corner) [mean $values]
  puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $values] $low $clock_mean($corner) $high [expr {$high - $low}]]
  puts [format "clock %s: latency %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $low $high $clock_mean($corner) [expr {$high - $low}]]
}

# Find the registers on port paths
# Clock and reset pins carry no budget from the mean arrival, so they are left out.
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [list $::env(CLOCK_PORT) rst_core_n rst_axil_n]} {
    lappend timed_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $timed_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set name [file dirname [get_full_name [get_property $path endpoint]]]
  if {[dict exists $register_pins $name]} {
    dict set port_registers $name input
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set name [file dirname [get_full_name [get_property $path startpoint]]]
  if {[dict exists $register_pins $name]} {
    dict set port_registers $name output
  }
}

# Compare port registers with the mean arrival
set port_limit $::env(CLOCK_PORT_SPREAD)
puts $report ""
puts $report "Registers on port paths against the mean arrival, limit $port_limit ps"
puts $report [format "%-8s %8s %10s %10s %8s  %s" corner registers early late over worst]
foreach corner $clock_corners {
  set early 0.0
  set late 0.0
  set over 0
  set worst ""
  set worst_offset 0.0
  dict for {name side} $port_registers {
    set offset [expr {[dict get $latency $corner $name] - $clock_mean($corner)}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) > $port_limit} {
      incr over
    }
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst $name
    }
  }
  puts $report [format "%-8s %8d %10.1f %10.1f %8d  %s" $corner [dict size $port_registers] $early $late $over $worst]
  puts [format "clock %s: %d port registers from %.1f to %.1f ps of the mean, %d over %s ps" \
    $corner [dict size $port_registers] $early $late $over $port_limit]
}

# Compare each macro with the registers that drive it
set macro_limit [expr {0.05 * $clock_period}]
puts $report ""
puts $report [format "Macros against the registers that drive their inputs, in ps, limit %.1f from the mean" $macro_limit]
puts $report [format "%-8s %-46s %8s %9s %8s %8s" corner macro latency drivers offset to_mean]
dict for {name pin} $macro_pins {
  set drivers {}
  set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set driver [file dirname [get_full_name [get_property $path startpoint]]]
    if {[dict exists $register_pins $driver]} {
      dict set drivers $driver 1
    }
  }
  foreach corner $clock_corners {
    set value [clock_latency $pin $corner]
    set driven [lmap driver [dict keys $drivers] {dict get $latency $corner $driver}]
    set driver_mean [expr {[llength $driven] > 0 ? [mean $driven] : $value}]
    puts $report [format "%-8s %-46s %8.1f %9.1f %8.1f %8.1f" $corner $name $value $driver_mean \
      [expr {$value - $driver_mean}] [expr {$value - $clock_mean($corner)}]]
  }
}

# Report the slowest clock edges
# Both corners are loaded, so the value is the slow corner's, which bounds the typical one.
set slowest 0.0
set slowest_pin ""
foreach pin [concat [dict values $register_pins] [dict values $macro_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts $report ""
puts $report [format "Largest clock pin slew over the loaded corners: %.1f ps at %s" $slowest $slowest_pin]
puts [format "clock: largest clock pin slew %.1f ps" $slowest]

# Count the cells of the clock network
set buffers 0
set gates 0
set depth 0
set nets [list [[$clock_block findBTerm $::env(CLOCK_PORT)] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        incr buffers
      } elseif {[regexp {^ICG} [$master getName]]} {
        incr gates
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  incr depth
}
puts $report ""
puts $report "Clock network: $buffers buffers and inverters, $gates clock gates, [expr {$depth - 1}] levels of cells"

# Add the timer's own skew and latency reports
foreach corner $clock_corners {
  puts $report ""
  puts $report "Timer's report, $corner corner (clock gates count as registers here)"
  with_output_to_variable text {report_clock_latency -scene $corner -digits 1}
  puts $report $text
  with_output_to_variable text {report_clock_skew -scene $corner -digits 1}
  puts $report $text
}
close $report
puts "clock report written to $clock_report_file"
