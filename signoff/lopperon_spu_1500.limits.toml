# Lopperon-SPU, 1,500 MHz speed grade: limits from the specification
# The 1,350 MHz grade's limits with the core period at 666 ps, the
# functional port budgets scaled with the period, and the SRAMs' IR budget
# scaled with the clock rate. Same function, outline and pins.
kind = "block"
kit = "asap7"

# planned 40,000 synthesized cells: trial synthesis gave 39,331 at 16 lanes,
# the top of the lanes' range, against a first estimate of 85,000 placed
# cells; the ceiling is twice the corrected plan
cells = 80000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7; M8 and M9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR analysis budgets 2.0 mW for each SRAM at full rate at 1,350 MHz,
# scaled to 1,501.5 MHz (666 ps) and rounded up, added to its Liberty power
[power]
macro_mw.fakeram7_64x256 = 2.23

# core clock, functional mode: 1.5 GHz, period rounded down to the ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.666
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

# functional port budgets: the 1,350 MHz grade's, times 666/741, rounded up
# to the ps

# window write, the reference cache is adjacent: 300 ps at 741 ps
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# template, reconstruction is across the core: 370 ps at 741 ps
[[timing.port]]
name = ["tpl_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# descriptor, the entropy decoder is one block away: 333 ps at 741 ps
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# result: 370 ps at 741 ps
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# configuration ring, on its own 100 MHz clock: unchanged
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

# sustained worst-case blocks (32x32, 16 hypotheses): 2048/LANES cycles at 16 lanes
[[goal]]
figure = "bench_block_interval_cycles"
max = 128

# descriptor accept to result valid, windows and template resident: 2048/LANES + 20
[[goal]]
figure = "bench_latency_cycles"
max = 148

# outline fixed at RTL freeze: die 155.52 x 233.28 um
[[goal]]
figure = "die_area_um2"
min = 36279
max = 36280
