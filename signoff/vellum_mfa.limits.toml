# vellum_mfa: top level of Vellum-MFA, from the specification

kind = "block"
kit = "asap7"
cells = 28000                    # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # top share of 2.4% at full load (3% at 1.25 times full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: 1.125 GHz in operation, 100 MHz scan shift and capture
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# line inputs, west edge
[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# system frame and multiframe references
[[timing.port]]
name = ["sys_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

# slot switch outputs, east edge
[[timing.port]]
name = ["tdm_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# APB3 slave on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port, and every port in the test modes
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: every port at the ODU4 rate (956 words in 1,313.65 cycles)
[[goal]]
figure = "bench_words_per_cycle"
min = 0.727

# one word every cycle on every port
[[goal]]
figure = "bench_peak_words_per_cycle"
min = 1.0

# outline fixed at RTL freeze: eight partitions of 193.59 x 98.01 um in one
# column, channels and side channels of at most 10 um, south strip of 30 um
[[goal]]
figure = "die_area_um2"
max = 191000
