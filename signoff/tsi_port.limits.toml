# Bergerac-TSI port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 2.5% per rail

[power]
macro_mw.fakeregfile_64x64 = 1.5   # per macro, from the specification

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8                 # Gray pointer buses and other crossings

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*rx*_clk"
modes = ["func"]
period_ns = 2.2895                 # 436.76 MHz + 20 ppm
uncertainty_ns = [0.008, 0.0687]

[[timing.clock]]
name = "*tx_clk"
modes = ["func"]
period_ns = 2.2895
uncertainty_ns = [0.008, 0.0687]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline, fixed at RTL freeze: 155.088 x 119.880 um, the die that 52% utilization gives
[[goal]]
figure = "die_area_um2"
min = 18591.0
max = 18593.0
