# Lopperon-SPU derivative at eight lanes: limits from the specification
# The 1,350 MHz grade's limits with LANES = 8: its own size, throughput and
# latency, and an outline of its own. Same function, ports, pin order, clocks,
# modes and port budgets.
kind = "block"
kit = "asap7"

# planned 28,000 synthesized cells: the lanes were 64 to 66% of the 39,331
# cells at 16 lanes, so eight lanes and the half select come to about 28,000;
# the ceiling is twice the plan
cells = 56000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7; M8 and M9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR analysis budgets 2.0 mW for each SRAM at full rate, added to its Liberty power
[power]
macro_mw.fakeram7_64x256 = 2.0

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.010, 0.022]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# configuration ring clock, asynchronous to core_clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# window write, the reference cache is adjacent
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# template, reconstruction is across the core
[[timing.port]]
name = ["tpl_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# descriptor, the entropy decoder is one block away
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# result
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: no tester timing is specified, so every port gets the ring's 100 MHz budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained worst-case blocks (32x32, 16 hypotheses): 2048/LANES cycles at 8 lanes
[[goal]]
figure = "bench_block_interval_cycles"
max = 256

# descriptor accept to result valid, windows and template resident: 2048/LANES + 20
[[goal]]
figure = "bench_latency_cycles"
max = 276

# outline of its own, sized at 62% starting utilization and fixed at the
# derivative's RTL freeze; it must be smaller than the 16-lane die
# (155.52 x 233.28 um, 36,279.7 um2)
[[goal]]
figure = "die_area_um2"
max = 36279
