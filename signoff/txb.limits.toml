kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells as placed
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clock by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# request interface, west
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# fill interface, north
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# texel interface, east
[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# register port and alarm, south
[[timing.port]]
name = ["reg_*", "alarm"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# any other port in func mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_quads_per_cycle"
min = 0.85

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline at RTL freeze: 1.5:1 at 48% starting utilization of the frozen
# netlist's cells and the 25 macros, core about 39,730 um2 inside a 2.7 um margin
[[goal]]
figure = "die_area_um2"
max = 42000
