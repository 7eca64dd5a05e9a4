# scf_compact: SLC cache write stager and fold scheduler, the compact derivative at the
# 1 GHz grade, limits from its specification. Only the outline differs from scf_1ghz.

kind = "block"
kit = "asap7"

# Planned size is 50,000 cells. This ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { "fakeram_256x128" = 2.0, "fakeram7_128x64" = 1.0, "fakeregfile_128x64" = 1.0, "fakeregfile_64x64" = 1.0 }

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

# Outline of the derivative: 1.5:1, long east-west, a fifth less than the
# 46,689 um2 of the 50% outline
[[goal]]
figure = "die_area_um2"
max = 37350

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

# March C- on all 18 macros
[[goal]]
figure = "bench_max_bist_cycles"
max = 19999
