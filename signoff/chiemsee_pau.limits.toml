# Chiemsee-PAU: targets of the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power.macro_mw]
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 2.5

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# import and export reach the network interface across the tile
[[timing.port]]
name = ["imp_*", "exp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10.0

# dispatch and return abut the force pipelines
[[timing.port]]
name = ["dsp*", "ret*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 5.0

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
load_ff = 5.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# uncontended stencil at 8 lanes, the lane count nearest the planned size:
# 14 x ceil(32/8) x (32 + 8), from the workload's FIGURE stencil_cycles
[[goal]]
figure = "bench_stencil_cycles"
max = 2240

# outline: 1.2 wide to 1 tall at 54 % starting utilization, fixed at the 8-lane
# RTL freeze (die 190.134 x 158.760 um)
[[goal]]
figure = "die_area_um2"
max = 30186
