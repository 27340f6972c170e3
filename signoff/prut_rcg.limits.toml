# ------------------------------------------------------------------------------
# prut_rcg.limits.toml
# Specification limits of the Prut-RCG block
# ------------------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the 38,000-cell estimate, as a ceiling

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries power

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# Corners: setup at ss 1.60 V 100 C, hold at ss and at ff 1.95 V -40 C

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks, each bound to the modes in which it runs

[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "shift", "capture"]
period_ns = 12.218             # 81.84 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "shift", "capture"]
period_ns = 13.020             # 76.8 MHz
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.0]

# Port budgets, against the mean clock arrival at the registers. The pins'
# surroundings do not change with the mode, so the functional budgets hold in
# shift and capture too, against whichever clock times the port there.

[[timing.port]]
name = ["tx_out_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["rx_in_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["epoch_in"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# Throughput and transmit latency, from the testbench's workload run

[[goal]]
figure = "bench_tx_msps_per_channel"
min = 5.115

[[goal]]
figure = "bench_rx_msps"
min = 4.8

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_tx_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 45% starting utilization and a 4:1 die,
# 4,747.66 um by 1,188.64 um

[[goal]]
figure = "die_area_um2"
max = 5643300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.95
max = 4.05
