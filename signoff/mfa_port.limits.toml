# mfa_port: one line-port partition of Vellum-MFA, from the specification

kind = "block"
kit = "asap7"
cells = 46000                    # ceiling: twice the planned 23,000 cells

[limits]
ir_drop_pct = 0.4                # partition share of 2.4% at full load (3% at 1.25 times full load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline fixed at RTL freeze: 2:1 rectangle at 53% utilization (193.59 x 98.01 um)
[[goal]]
figure = "die_area_um2"
max = 18975
