# Bergerac-TSI top: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% per rail

[power]
macro_mw.fakeregfile_128x64 = 2.0  # per macro, from the specification

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.8                 # crossings and raw resets

# Clocks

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
name = "ctl_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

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

# Ports

[[timing.port]]
name = ["p*_rx*_data*"]
modes = ["func"]
input_ns = [1.03, 1.03]            # launched by the SerDes on its lane clock
against = "pin"

[[timing.port]]
name = ["p*_rx*_slip", "p*_tx*_data*"]
modes = ["func"]
output_ns = [0.92, 0.92]
against = "pin"

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [1.10, 1.10]
output_ns = [1.10, 1.10]

[[timing.port]]
name = ["*clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and loss, from the sustained workload

[[goal]]
figure = "bench_line_words_per_kcycle"
min = 870

[[goal]]
figure = "bench_max_lost_words"
max = 0

# Outline, fixed at RTL freeze: 660.528 x 369.900 um, four partitions a row with channels of 10 um
[[goal]]
figure = "die_area_um2"
min = 244328.0
max = 244331.0
