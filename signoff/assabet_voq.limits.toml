# Assabet-VOQ sign-off limits, from the implementation specification
kind = "block"
kit = "sky130hd"

# about 35,000 instances planned; the size bar, 1.5 times this figure, is twice that
cells = 46700

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted at 4 mW
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# clocks: uncertainty is [hold, setup]
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# functional port budgets; the ready of each interface takes that interface's figure
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# throughput and release latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_enqueue"
max = 2.0

[[goal]]
figure = "bench_cycles_per_release"
max = 2.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 7.0

# one busy queue also releases a frame in every cell time
[[goal]]
figure = "bench_single_queue_cycles_per_release"
max = 2.0

# and so do two queues of different classes fed in turn with one-descriptor frames
[[goal]]
figure = "bench_two_class_cycles_per_release"
max = 2.0

# outline at RTL freeze: 45% starting utilization, die 2037.3 x 1262.1 um
[[goal]]
figure = "die_area_um2"
max = 2572000
