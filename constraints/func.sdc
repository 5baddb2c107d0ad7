# Functional mode

# Core clock, 1.0625 GHz
set period 941
create_clock -name clk -period $period [get_ports clk]

# Scan enable is held low in functional operation, which sets the scan flops
# and the clock-gate test enables to their functional state.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {smp_tdata smp_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {smp_tdata smp_tvalid}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports smp_tready]
set_output_delay {*}$outside -min 0 [get_ports smp_tready]

# Forward FFT bins
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {fft_valid fft_sof fft_data}]
set_input_delay {*}$outside -min 0 [get_ports {fft_valid fft_sof fft_data}]

# Products
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {prod_valid prod_sof prod_data}]
set_output_delay {*}$outside -min 0 [get_ports {prod_valid prod_sof prod_data}]

# Dumps
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports dump_tready]
set_input_delay {*}$outside -min 0 [get_ports dump_tready]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {dump_tdata dump_tvalid dump_tlast dump_tuser}]
set_output_delay {*}$outside -min 0 [get_ports {dump_tdata dump_tvalid dump_tlast dump_tuser}]

# Bus phase
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports div2_phase]
set_input_delay {*}$outside -min 0 [get_ports div2_phase]

# AXI4-Lite, half of its own 1,882 ps period
set host_inputs [get_ports -filter {direction == input} axil_*]
set host_outputs [get_ports -filter {direction == output} axil_*]
set_input_delay {*}$outside -max $period $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $period $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# The host interface registers load only in cycles in which div2_phase is
# high, and its outputs change only then, which an RTL assertion and a
# testbench assertion check. Paths from and to the bus pins get two cycles.
set_multicycle_path 2 -setup -from $host_inputs
set_multicycle_path 1 -hold -from $host_inputs
set_multicycle_path 2 -setup -to $host_outputs
set_multicycle_path 1 -hold -to $host_outputs

# Scan ports
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
