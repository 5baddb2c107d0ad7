# Worst port slack by group

# Write one line for each group, direction and check: the worst slack over
# every path group, with its start and end, or "none" when nothing is timed.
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
        set worst ""
        foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
          if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
          }
        }
        if {$worst eq ""} {
          fact group $group $kind $side none
        } else {
          fact group $group $kind $side [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
        }
      }
    }
  }
}
