# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set width $::env(PDN_STRAP_WIDTH)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M9 straps so that the shortest row, in a macro channel, crosses
# two straps of each net, and fit a whole number of pairs on the 0.08 um grid.
# With only one, the end of a channel row could lie almost a whole pitch from
# its nearest stack along the thin rails, which set the worst drop.
set shortest $core_width
foreach row [$block getRows] {
  set shortest [expr {min($shortest, double([[$row getBBox] dx]) / $dbu)}]
}
set target [expr {min($::env(PDN_STRAP_PITCH), ($shortest - $width) / 2)}]
set pairs [expr {int(ceil($core_width / $target))}]
set m9_pitch [expr {floor($core_width / $pairs / 0.16) * 0.16}]

# Cell rails and M9 straps, joined by stacks from M2 to M9
# The stacks take the cut pitch that V8 needs on every layer, which also clears V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Macro supply pins on M4, reached through M5 to M7 and M8 straps under the M9 straps
# The cut pitches between M6 and M7 and between M8 and M9 keep the via spacing legal.
set m8_pitch [expr {floor($::env(PDN_STRAP_PITCH) / 0.16) * 0.16}]
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid macros -layer M8 -width $width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $width}] -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
puts [format "grid: M9 straps every %.2f um, shortest row %.2f um" $m9_pitch $shortest]
