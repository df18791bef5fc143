kind = "block"
kit = "asap7"

# three-tone derivative: twice the planned 40,000 placed cells
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 2.5

# clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0545]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.008, 0.109]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets by interface
[[timing.port]]
name = ["sample*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["shot_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the workload run
[[goal]]
figure = "bench_window_cycles"
max = 2048

[[goal]]
figure = "bench_decision_cycles"
max = 14

[[goal]]
figure = "bench_refresh_cycles"
max = 4096

# outline fixed at the first synthesis of qrx3: die 196.608 x 118.530 um, 1.66:1, 53% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 23304

# power on the bench's workload at the signed-off period, three tones at the 1.1 GHz grade
[[goal]]
figure = "power_mw"
max = 36.0
