# Macro clock branches

# Give each macro a clock branch of its own, ahead of its tree latency
# The tree builder may hang a macro's leaf buffer on a net that also feeds
# registers (every macro at eight lanes), and then no chain of buffers drives
# the macro alone. Each macro therefore takes a new buffer of the master
# MACRO_CLOCK_BRANCH, placed where its leaf buffer stands and driven from the
# highest tree net that clocks the macro at most MACRO_CLOCK_ADVANCE (ps,
# slow corner) ahead of its tree latency, as measured with the branch in. A
# tree net that takes a branch gains one buffer input.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BRANCH)]
if {$branch_master eq "NULL"} {
  error "macro clock: no master $::env(MACRO_CLOCK_BRANCH)"
}

# Find the output and the connected input of a cell
proc branch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc branch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc branch_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set branches 0
set removed 0
foreach macro $macros {
  set clock_iterm [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  set macro_pin [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)]
  set macro_arrival [get_property $macro_pin arrival_max_rise]
  set leaf_net [$clock_iterm getNet]

  # List the tree nets above the leaf, each with the arrival at its sinks
  set net $leaf_net
  set candidates {}
  set leaf_buffer ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    if {$leaf_buffer eq ""} {
      set leaf_buffer $buffer
    }
    set input [branch_input $buffer]
    set input_arrival [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set net [$input getNet]
    lappend candidates [list $net $input_arrival]
  }

  # Start from the highest net that the delay estimate allows
  set level -1
  foreach candidate $candidates {
    if {$macro_arrival - [lindex $candidate 1] - $::env(MACRO_CLOCK_BRANCH_DELAY) > $::env(MACRO_CLOCK_ADVANCE)} {
      break
    }
    incr level
  }
  if {$level < 0} {
    puts "macro clock: [$macro getName] keeps its leaf, no tree net lies within the advance"
    continue
  }

  # Hang the macro on a new buffer from that net
  set name "macro_clock_branch_$branches"
  set branch [odb::dbInst_create $block $branch_master $name]
  set branch_net [odb::dbNet_create $block "${name}_net"]
  $branch_net setSigType CLOCK
  lassign [$leaf_buffer getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  set branch_in [branch_input_pin $branch]
  $branch_in connect [lindex $candidates $level 0]
  [branch_output $branch] connect $branch_net
  $clock_iterm disconnect
  $clock_iterm connect $branch_net
  incr branches

  # Move the branch a net up or down until the measured advance is the
  # largest within the bound, since the estimate misses the branch's wire
  estimate_parasitics -placement
  set advance [expr {$macro_arrival - [get_property $macro_pin arrival_max_rise]}]
  set step [expr {$advance > $::env(MACRO_CLOCK_ADVANCE) ? -1 : 1}]
  while {$level + $step >= 0 && $level + $step < [llength $candidates]} {
    $branch_in disconnect
    $branch_in connect [lindex $candidates [expr {$level + $step}] 0]
    estimate_parasitics -placement
    set trial [expr {$macro_arrival - [get_property $macro_pin arrival_max_rise]}]
    if {$step > 0 && $trial > $::env(MACRO_CLOCK_ADVANCE)} {
      $branch_in disconnect
      $branch_in connect [lindex $candidates $level 0]
      break
    }
    incr level $step
    set advance $trial
    if {$step < 0 && $advance <= $::env(MACRO_CLOCK_ADVANCE)} {
      break
    }
  }
  set source [lindex $candidates $level 0]

  # Remove the buffers of the old leaf chain that now drive nothing
  set net $leaf_net
  while {[llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set buffer [$driver getInst]
    if {![$driver isOutputSignal] || ![string match "BUF*" [[$buffer getMaster] getName]]} {
      break
    }
    set upper [[branch_input $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }

  estimate_parasitics -placement
  set new_arrival [get_property [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)] arrival_max_rise]
  puts [format "macro clock: %s branched from %s, %.1f ps earlier at the slow corner" \
    [$macro getName] [$source getName] [expr {$macro_arrival - $new_arrival}]]
}
puts "macro clock: $branches branches, $removed tree buffers removed"
