# scf_wide: SLC cache write stager and fold scheduler, the derivative with four 256x256
# bitmap banks at the 1 GHz grade, limits from its specification. Only the macros and their
# power differ from scf_1ghz.

kind = "block"
kit = "asap7"

# Planned size is the block's 50,000 cells; with half the bank pipelines the derivative should
# count fewer. This ceiling is twice that, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A 256x256 bank holds the bits and carries the traffic of two 256x128 banks at 2.0 mW
[power]
macro_mw = { "fakeram7_256x256" = 4.0, "fakeram7_128x64" = 1.0, "fakeregfile_128x64" = 1.0, "fakeregfile_64x64" = 1.0 }

# Clocks, functional and at-speed BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Clocks, scan shift
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, the same absolute figures as the 900 MHz grade, west
[[timing.port]]
name = ["host_*", "inv_*", "map_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Port budgets, east
[[timing.port]]
name = ["ch*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Port budgets, register ring
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_node_id*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Outline of the block with eight banks, so that a top takes either: a 1.5:1 core
# (261.85 x 174.69 um) inside a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 46690

# Throughput, the worst over every run that prints the figure
[[goal]]
figure = "bench_min_host_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_inv_per_kcycle"
min = 500

[[goal]]
figure = "bench_min_fold_per_kcycle"
min = 1000

[[goal]]
figure = "scan_cycles_over_bound"
value = "bench_max_scan_cycles_max - 1024 / bench_max_gather_width - 32"
max = 0

# Latencies, the worst over every run that prints the figure
[[goal]]
figure = "bench_max_inv_visible_cycles_max"
max = 5

[[goal]]
figure = "bench_max_map_latency_cycles_max"
max = 7

# March C- on all 14 macros
[[goal]]
figure = "bench_max_bist_cycles"
max = 19999
