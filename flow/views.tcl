# Hand-off views

# Each session loads one corner alone, since with several loaded the fast
# view takes the slow corner's clock-to-output.
set start [clock seconds]
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/7_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)

# Follow a net back to the pin that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

switch $::env(VIEW_KIND) {
  parasitics {
    # Extract the routed wires once for both corners
    # The platform's extraction rules hold a single corner, and sign-off
    # times the slow and the fast corner on the same set.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/$design.spef
  }
  timing {
    # Time the block on the handed-off parasitics
    read_spef $views/$design.spef
    puts [format "%s corner: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

    # Write the block as one Liberty cell
    write_timing_model -library_name ${design}_$::env(VIEW_NAME) -cell_name $design \
      $views/${design}_$::env(VIEW_NAME).lib
  }
  constraints {
    # Write the mode's constraints as read against the built tree
    write_sdc $views/${design}_$::env(VIEW_NAME).sdc
  }
  abstract {
    # Write the abstract, every used layer blocked over the die
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  chains {
    # Trace each chain from its scan output back to its scan input
    set block [ord::get_db_block]
    set limit [llength [$block getInsts]]
    set chains {}
    for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
      set scan_in "$::env(SCAN_IN_PORT)\[$k\]"
      set scan_out "$::env(SCAN_OUT_PORT)\[$k\]"
      set net [[$block findBTerm $scan_out] getNet]
      set flops {}
      set inversions 0
      set steps 0
      while {[incr steps] <= $limit} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          set ports [lmap bterm [$net getBTerms] {$bterm getName}]
          if {$scan_in ni $ports} {
            error "chains: chain $k reaches net [$net getName] with no driver, not $scan_in"
          }
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match $::env(SCAN_TWIN_PREFIX)* $master] && $pin eq "QN"} {
          lappend flops [$inst getName]
          incr inversions
          set input [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
          incr inversions [expr {$kind in {INV CKINV}}]
          set input [$inst findITerm A]
        } else {
          error "chains: chain $k meets $master [$inst getName] at pin $pin"
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
          error "chains: [$inst getName] has no net on [[$input getMTerm] getName]"
        }
      }
      if {$steps > $limit} {
        error "chains: chain $k loops"
      }
      lappend chains [list $k $scan_in $scan_out [lreverse $flops] $inversions]
      puts [format "chain %2d: %d flops, %d inversions" $k [llength $flops] $inversions]
    }

    # Write the order as the SCANCHAINS section of a DEF
    set file [open $views/${design}_scan.def w]
    puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
    puts $file "SCANCHAINS [llength $chains] ;"
    foreach chain $chains {
      lassign $chain k scan_in scan_out flops inversions
      puts $file "# chain $k: [llength $flops] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
      puts $file "- chain_$k\n  + COMMONSCANPINS ( IN SI ) ( OUT QN )\n  + START PIN $scan_in"
      puts $file "  + ORDERED"
      foreach flop $flops {
        puts $file "    $flop"
      }
      puts $file "  + STOP PIN $scan_out ;"
    }
    puts $file "END SCANCHAINS\n\nEND DESIGN"
    close $file
  }
}
puts "views: $::env(VIEW_KIND) for $::env(VIEW_NAME) took [expr {[clock seconds] - $start}] s"
