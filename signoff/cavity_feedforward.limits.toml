kind = "block"
kit = "sky130hd"
cells = 76000                     # twice the planned 38,000: a ceiling, since synthesis settings move the count

[limits]
ir_drop_pct = 2.5                 # per rail

[routing]
top_layer = "met4"                # met5 belongs to the chip grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS

[[timing.clock]]
name = "clk_rf"
modes = ["func"]
period_ns = 12.307                # 1.3 GHz / 16
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_diag"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_rf"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_diag"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.48]

# PORTS

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "drive_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "piezo_*"
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "trip*"
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "diag_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "dac_in_*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "dac_out_*"
modes = ["func"]
output_ns = [0.0, 6.2]

# GOALS

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_update_cycles"
max = 1200

[[goal]]
figure = "bench_trip_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 46% starting utilization of the frozen netlist gives a core of
# 3337.30 x 1670.08 um and a die of 3356.62 x 1691.84 um (5,678,864 um2).
[[goal]]
figure = "die_area_um2"
max = 5679000
