# Floorplan stage

set start [clock seconds]
source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(RESULTS_DIR)/objects $::env(REPORTS_DIR)

# Describe cells, macros and ports for the coordinate script
# Flops count at their scan twin's size, since the swap follows.
set cell_area 0
set summary_file $::env(RESULTS_DIR)/objects/floorplan_design.txt
set summary [open $summary_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set inputs 0
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      incr signals
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    puts $summary [format "macro %s %s %.3f %.3f %d %d" [$inst getName] [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $inputs $signals]
    continue
  }
  if {[string match $::env(SCAN_FLOP_PREFIX)* [$master getName]]} {
    set master [$db findMaster [regsub ^$::env(SCAN_FLOP_PREFIX) [$master getName] $::env(SCAN_TWIN_PREFIX)]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set site [[$db findMaster $::env(HOLD_BUF_CELL)] getSite]
puts $summary [format "cells %.3f" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "site %.3f %.3f" [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
set buffer [$db findMaster $::env(HOLD_BUF_CELL)]
puts $summary [format "hold_buffer %.4f" [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]]
foreach layer_name [list $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
  set layer [[$db getTech] findLayer $layer_name]
  puts $summary [format "pitch %s %.3f" $layer_name [expr {double([$layer getPitch]) / $dbu}]]
}
foreach bterm [$block getBTerms] {
  puts $summary "port [$bterm getName]"
}
close $summary

# Work out the outline, macro row and pin places
set coordinates $::env(RESULTS_DIR)/objects/floorplan_coordinates.tcl
puts [exec python3 flow/floorplan.py $summary_file $coordinates $::env(REPORTS_DIR)/2_floorplan_plan.rpt]
source $coordinates

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the macro row with its keep-outs
# place_macro takes the plain instance name, without the escapes of the database.
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name [string map {\\ {}} $name] -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {*}[lmap side $macro_halo {expr {round($side * $dbu)}}]
}

# Place the pins on their edges, each onto the nearest free track
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Insert taps, rows cut clear of the macro halos
tapcell \
  -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(PDN_TCL)
source flow/scan_swap.tcl

# Report the floorplan
report_design_area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
puts "floorplan stage took [expr {[clock seconds] - $start}] s"
