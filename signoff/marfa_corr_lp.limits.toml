# Marfa-CORR low-power implementation of the six-lane bank, in its outline and pins: the specification's limits

kind = "block"
kit = "asap7"

# planned size: about 50,000 cells (the size check allows 1.5 times)
cells = 50000

[limits]
ir_drop_pct = 2.0

# core clock in functional mode: 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# scan shift on the same pin at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# every port in functional mode, at least the sample stream's 40%
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prod_*"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dump_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# host bus at half rate: 50% of its 1,882 ps period is one full core period
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0, 100]
output_pct = [0, 100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift, timed against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro supply current for the static drop
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# 16 passes of a block within 107,520 of its 133,120 arrival cycles
[[goal]]
figure = "bench_replay_cycles"
max = 107520

# outline and pins of the six-lane block: core 244.998 x 163.350 um (1.5 to 1)
# inside a 2.16 um margin, so the die is 249.318 x 167.670 um
[[goal]]
figure = "die_area_um2"
max = 41804
