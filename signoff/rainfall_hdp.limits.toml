# Rainfall-HDP sign-off limits
kind = "block"
kit = "sky130hd"

# planned size, as a ceiling
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# each SRAM counted at 4 mW
[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0
macro_mw."sky130_sram_1kbyte_1rw1r_8x1024_8" = 4.0

# core clock, 98 MHz fast grade: 140,000 histograms a second at 700 cycles
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.2
uncertainty_ns = [0.05, 0.40]

# builder clock, 100 MHz
[[timing.clock]]
name = "clk_hist"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.40]

# scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# histogram link
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# records
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# interrupt flags
[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 6.5]
load_ff = 20

# west test pins
[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained throughput, from the workload run
[[goal]]
figure = "bench_cycles_per_histogram"
max = 700

# outline A at 42% utilization on its L core, frozen RTL: die bounding box
[[goal]]
figure = "die_area_um2"
max = 6583248

# workload power at tt on both outlines: release 2.0's energy a histogram at 10.20 ns, and 300 flip-flops for speed
[[goal]]
figure = "power_mw"
max = 60.0
