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

switch $::env(VIEW_KIND) {
  timing {
    # Extract the wires and write them for the corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$::env(VIEW_NAME).spef
    read_spef $views/${design}_$::env(VIEW_NAME).spef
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
}
puts "views: $::env(VIEW_KIND) for $::env(VIEW_NAME) took [expr {[clock seconds] - $start}] s"
