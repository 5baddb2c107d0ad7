# Shared steps of the read-back sessions

# Write facts for the read-back script, one tab-separated line each
set facts [open $::env(VIEWS_FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
}

# Read the technology and the cells
proc read_kit {} {
  puts "views: step kit"
  foreach lef $::env(VIEWS_KIT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEWS_KIT_LIBS) {
    read_liberty $lib
  }
}

# Link the netlist view with its parasitics and constraints, against the
# built clock tree
proc read_flat {} {
  puts "views: step netlist"
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_DESIGN)
  puts "views: step parasitics"
  read_spef $::env(VIEWS_SPEF)
  puts "views: step constraints"
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
}

# Link a wrapper top around the abstract and the timing model
proc read_model_top {} {
  puts "views: step abstract"
  read_lef $::env(VIEWS_LEF)
  puts "views: step model"
  read_liberty $::env(VIEWS_LIB)
  puts "views: step wrapper"
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_WRAPPER_TOP)
}

# Find the worst path from or to some ports, as its slack, start and end,
# or "none" when nothing is timed
proc worst_path {option ports side} {
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Write one line for each group, direction and check: the worst slack over
# every path group, with its start and end, or "none" when nothing is timed
proc report_port_groups {groups} {
  foreach {group pattern} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    foreach side {max min} {
      foreach {kind ports} [list in $inputs out $outputs] {
        if {$ports eq ""} {
          continue
        }
        set option [expr {$kind eq "in" ? "-from" : "-to"}]
        fact group $group $kind $side {*}[worst_path $option $ports $side]
      }
    }
  }
}
