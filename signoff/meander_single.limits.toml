# Meander-OFDR single-engine derivative: the specification's sign-off limits
# for the block "meander_single" (NUM_ENGINES = 1).
# Modes: func (functional) and shift (scan shift). Clocks as named in the SDC:
# core_clk, adc_clk and axil_clk (core_clk divided by two, on a clock gate).

kind = "block"
kit = "ihp-sg13g2"

# One engine has about 45% fewer cells than the two-engine plan of 105,000,
# so the plan is about 57,750. Synthesis settings alone move the count by
# half, so the synthesized netlist may hold up to twice the plan:
# 1.5 x 77,000 = 115,500 logic cells.
cells = 77000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 15.385
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode, from the mean clock arrival at the registers.
[[timing.port]]
name = ["s_axis_adc_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["m_axis_phase_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# Every other port: 40% of its clock's period outside the block.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: samples taken per 1000 ADC cycles in which the front end offers
# one, over the sustained workload. Latency: core cycles from a sub-sweep's
# last sample in to its last bin out, the largest over that run.
[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 650

# Outline, from the first floorplan: a 3:2 die of 1,832.64 x 1,232.28 um
# (core 1,812.48 x 1,209.60 um), 63% starting utilization of the netlist.
[[goal]]
figure = "die_area_um2"
max = 2258400
