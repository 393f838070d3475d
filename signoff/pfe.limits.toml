# Ecossaise-PFE sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# planned size about 82,000 cells; ceiling at twice that
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram_256x128 = 5.0

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.714286
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_csr"]
modes = ["func"]
period_ns = 1.428572
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# port budgets in mode func
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["rr_in_*", "rr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

# every port in mode shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained intake: data-page bytes per ns against 51.2 GB/s x slots / (slots + 2), 0.1% for rounding
[[goal]]
figure = "intake_share"
value = "bench_intake_gbps * (bench_slots + 2) / (51.2 * bench_slots)"
min = 0.999

# outline fixed at RTL freeze: 62% starting utilization gives a die of 348.354 x 274.320 um
[[goal]]
figure = "die_area_um2"
min = 95560.0
max = 95561.0
