# Metal-only change on the base's routed database

set start [clock seconds]
source flow/load.tcl
source flow/procs.tcl
read_db $::env(METAL_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_ROUTING_LAYERS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set faults {}

# Time the base on its own extraction
read_spef -corner slow $::env(METAL_BASE_SPEF)
read_spef -corner fast $::env(METAL_BASE_SPEF)
set before [report_slack "base"]

# Record every cell with its master, place and orientation
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "metal: no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal: no pin $reference"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

# Apply the change descriptions, in name order
# A gate line names the spare that takes a new gate; it must be a free spare
# of that function. A rewire line cuts a pin from the net it names and joins
# it to another, and a join line gives an open output pin a net.
global_route -start_incremental
set touched {}
set spares_used {}
set lines 0
foreach file [lsort $::env(METAL_CHANGES)] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr lines
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      gate {
        lassign $words - name function spare
        set inst [find_inst $spare]
        if {$inst eq "NULL" || ![string match $::env(SPARE_PREFIX)* $spare]} {
          error "metal: $spare, for gate $name, is no spare cell"
        }
        if {![string match ${function}x* [[$inst getMaster] getName]]} {
          error "metal: spare $spare is a [[$inst getMaster] getName], not a $function"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal: spare $spare is in use already"
          }
        }
        # Lift the spare's don't-touch mark while its pins change
        $inst setDoNotTouch 0
        lappend spares_used $spare
      }
      net {
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} {
          error "metal: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set touched $name 1
      }
      rewire {
        lassign $words - reference from to
        set iterm [find_iterm $reference]
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getName] ne [[find_net $from] getName]} {
          error "metal: $reference is not on $from"
        }
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        $iterm connect [find_net $to]
        dict set touched [$old getName] 1
        dict set touched [[find_net $to] getName] 1
      }
      join {
        lassign $words - reference to
        set iterm [find_iterm $reference]
        if {[$iterm getNet] ne "NULL"} {
          error "metal: $reference is joined already"
        }
        $iterm connect [find_net $to]
        dict set touched [[find_net $to] getName] 1
      }
      default {
        error "metal: cannot read '$line' in $file"
      }
    }
  }
}
foreach spare $spares_used {
  [find_inst $spare] setDoNotTouch 1
}
puts "metal: $lines change lines applied, [dict size $touched] nets touched, spares used: $spares_used"

# Route the touched nets again
dict for {name flag} $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/6_metal_congestion.rpt
set drc_file $reports/6_metal_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
set violations [count_violations $drc_file]
if {$violations > 0} {
  lappend faults "$violations router violations"
}

# Check that no cell was added, removed, moved or resized
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  lassign [dict get $cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
foreach {count what} [list $added added $removed removed $resized resized $moved moved] {
  if {$count > 0} {
    lappend faults "$count cells $what"
  }
}

# Check every supply pin
set open_supplies [count_open_supplies]
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}

write_db $results/6_metal.odb
write_def $results/6_metal.def

# Time the result on a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_metal.spef
read_spef -corner slow $results/6_metal.spef
read_spef -corner fast $results/6_metal.spef
set after [report_slack "after the change"]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_metal_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/6_metal_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_metal_limits.rpt

# Time the new nets' paths
set new_pins {}
dict for {name flag} $touched {
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend new_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -through $new_pins -path_delay max -corner slow -fields {slew capacitance fanout} -digits 1 \
  > $reports/6_metal_changed_setup.rpt
report_checks -through $new_pins -path_delay min -corner fast -digits 1 >> $reports/6_metal_changed_setup.rpt

# Sum up
set summary [open $reports/6_metal.rpt w]
lassign $before setup_before tns_before hold_before hold_tns_before hold_slow_before
lassign $after setup_after tns_after hold_after hold_tns_after hold_slow_after
foreach line [list \
  [format "%-24s %10s %10s" "" base after] \
  [format "%-24s %10.1f %10.1f ps" "setup WNS, slow corner" $setup_before $setup_after] \
  [format "%-24s %10.1f %10.1f ps" "setup TNS, slow corner" $tns_before $tns_after] \
  [format "%-24s %10.1f %10.1f ps" "hold WNS, fast corner" $hold_before $hold_after] \
  [format "%-24s %10.1f %10.1f ps" "hold TNS, fast corner" $hold_tns_before $hold_tns_after] \
  [format "%-24s %10.1f %10.1f ps" "hold WNS, slow corner" $hold_slow_before $hold_slow_after] \
  "change lines             [format %10d $lines]" \
  "spares used              [format %10d [llength $spares_used]]" \
  "nets touched             [format %10d [dict size $touched]]" \
  "cells added              [format %10d $added]" \
  "cells removed            [format %10d $removed]" \
  "cells resized            [format %10d $resized]" \
  "cells moved              [format %10d $moved]" \
  "router violations        [format %10d $violations]" \
  "stage time               [format %10d [expr {[clock seconds] - $start}]] s"] {
  puts $line
  puts $summary $line
}
foreach spare $spares_used {
  puts $summary "spare $spare"
}
dict for {name flag} $touched {
  puts $summary "net $name"
}
foreach fault $faults {
  puts "fault: $fault"
  puts $summary "fault: $fault"
}
close $summary
if {[llength $faults] > 0} {
  puts "metal stage failed after [expr {[clock seconds] - $start}] s"
  exit 1
}
puts "metal stage took [expr {[clock seconds] - $start}] s"
