# Mafikeng-CCL, the specification's limits for the flat block ccl

kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power from the specification
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

# core clock, 891 MHz, in function and in memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.122
uncertainty_ns = [0.010, 0.034]

# ring clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.034]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.034]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.034]

# mask stream, west edge
[[timing.port]]
name = "s_mask_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]

# descriptor stream, east edge
[[timing.port]]
name = "m_desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register ring, south edge, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 2.5]

# sustained road-scene run: words accepted per cycle
[[goal]]
figure = "bench_words_per_cycle"
min = 0.9

# March C- on all 14 macros in parallel
[[goal]]
figure = "bench_bist_cycles"
max = 4000

# outline at 54% utilization, about 2:1, from the routed cell and macro area at
# the RTL freeze (core 316.5 x 158.2 um with its margin); tightened if the RTL changes
[[goal]]
figure = "die_area_um2"
max = 52200
