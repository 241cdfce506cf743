# Rainfall-HDP sign-off settings of both outlines

include = "signoff/rainfall_hdp.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Budgets for the ports that the locked limits leave open in a mode. The scan pins keep their shift budget
# in func, and the functional pins keep their own budgets in scan.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "hist_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq*"
modes = ["scan"]
output_ns = [0.0, 6.5]
load_ff = 20

# Second testbench, with the runs that the power measures' hazards and the link resets need. The sign-off
# runs it in coverage and mutants.
[[extra_bench]]
top = "rainfall_hdp_extra_tb"
files = ["tb_extra/rainfall_hdp_extra_tb.sv"]
plusargs = ["+test=template_rewrite", "+test=reset_core_reuse", "+test=irq_follow", "+test=scan_walk_hold", "+test=hunt_write", "+test=hunt_read", "+test=hunt_full", "+test=hunt_late", "+test=echo_once", "+test=reset_edges", "+test=reset_twice"]
timescale = "1ns/1ps"

# SRAM abstracts with a gate area on every input pin, the copies that the layout was made with, and
# behavioural models that keep the kit's timing of the read data but print nothing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["u_bank*/addr0*", "u_bank*/addr1*", "u_bank*/wmask0*", "u_walk*/addr0*", "u_walk*/addr1*", "u_walk*/wmask0*"]
reason = "The SRAM Liberty sets 0.04 ns on the address and mask pins, which no cell of the kit can drive, so these pins are held to the SDC's max transition instead."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flip-flops for scan flip-flops and stitches nine chains after placement, between scan_in and scan_out, which the RTL ties low."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.*", "u_link.u_write_reset_sync.*", "u_link.u_handshake_reset_sync.*"]
modes = ["func"]
reason = "rst_core_n is asserted at once and released through a two-stage synchroniser in each domain that it clears: the core's own, the one of the link FIFO's builder side, which must hold hist_ready at 0 while either reset is asserted, and the one of the builder side's half of the flush handshake."

[[crossing]]
scheme = "reset"
from = ["rst_hist_n"]
to = ["u_link.u_write_reset_sync.*"]
modes = ["func"]
reason = "rst_hist_n clears only the link FIFO's builder side, through its two-stage synchroniser. The core side learns of it from the flag hist_fresh, through a synchroniser of its own, and flushes synchronously."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hist_n"]
modes = ["scan"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives every clear from the reset pins, which it holds steady through shift and capture."

# Link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link.write_gray*", "u_link.read_gray*", "u_link.write_pointer[3]", "u_link.read_pointer[3]", "u_link.flush_request", "u_link.hist_fresh", "u_link.flush_done"]
reason = "Gray-coded pointers of the link FIFO, and the three flags of its flush handshake, each bit through its own sync_cell. Each flag holds until the other side answers. The top Gray bit equals the top bit of the binary pointer, and synthesis keeps one register for both."

[[crossing]]
scheme = "qualified"
from = ["u_link.storage*"]
reason = "A FIFO word changes at the clk_hist edge at which the write pointer passes it, and the read side selects it only once the pointer has passed both clk_core stages of its synchroniser, at least two core periods (20.4 ns) later, against the 10 ns bound on the crossing. A flush clears both pointers before either side runs again."
