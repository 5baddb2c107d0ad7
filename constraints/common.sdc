# Shared mode settings

# Clock margins
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Take the built tree's latencies once the layout has one
# Before that the ideal clock reaches every register with no latency, so that
# port budgets count from the registers, as they do from the mean arrival later.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so their cells take a wider derate to
# stand in for the slow and fast corners.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Resets
set resets [get_ports {rst_core_n rst_axil_n}]

# Both resets are asynchronous and reach only the first stage of their
# synchronizers, so they get a bound on wire and buffer delay instead of a budget.
set_max_delay 470 -ignore_clock_latency -from $resets

# The synchronizer's second stage settles a reset edge that falls near the
# clock, so the pin has no hold requirement.
set_false_path -hold -from $resets
