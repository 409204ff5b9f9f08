# Eudialyte-PDEC, one flat block, 1.25 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional interfaces
[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["trs_*", "seq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["dec_*", "corr_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: every timed port at 40% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at the modem top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# latencies shown in simulation
[[goal]]
figure = "bench_decode_cycles"
max = 6500

[[goal]]
figure = "bench_resync_cycles"
max = 400

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 208.008 x 160.920 um die (203.688 x 156.600 um core)
[[goal]]
figure = "die_area_um2"
max = 33473

# energy of the workload no higher than that of the 1.0625 GHz grade: 48.5 mW x 1.25 / 1.0625
[[goal]]
figure = "power_mw"
max = 57.0
