# Shared stage procedures

# Print the slack figures and return them
proc report_slack {label} {
  set values [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
  puts [format "%s: setup %.1f ps (TNS %.1f) slow, hold %.1f ps (TNS %.1f) fast, %.1f ps slow" $label {*}$values]
  return $values
}

# Count the markers in the router's report
proc count_violations {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Count the supply pins that no net reaches
proc count_open_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
