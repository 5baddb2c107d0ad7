# Scan shift mode

# Shift clock, 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]

# Scan enable is held high while the chains shift, which opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every timed port at 40% of the shift period
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_core_n rst_axil_n}]]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
