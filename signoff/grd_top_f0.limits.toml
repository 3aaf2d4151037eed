kind = "block"
kit = "asap7"
cells = 18000                 # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 1.0             # half of the 2% per rail; each partition takes the other half

[routing]
top_layer = "M7"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.892             # 1.12 GHz grade, as C0 to E1
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0               # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["res_*", "iss_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS IN SHIFT MODE

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_samples_per_cycle_2d"
min = 1.0

[[goal]]
figure = "bench_samples_per_cycle_3d"
min = 0.25

[[goal]]
figure = "bench_latency_2d_max"
max = 16

[[goal]]
figure = "bench_latency_3d_max"
max = 21

[[goal]]
figure = "latency_spread"
value = "bench_latency_2d_max - bench_latency_2d_min + bench_latency_3d_max - bench_latency_3d_min"
max = 0

# EARLY RELEASE OF B1, CARRIED BY C0

[[goal]]
figure = "bench_issue_gap_2d_max"
max = 6

[[goal]]
figure = "bench_issue_gap_3d_max"
max = 9

# OUTLINE WITH THE WIDER PARITY BANKS

[[goal]]
figure = "die_area_um2"
max = 42300                   # E0 40,997 um2 plus four banks of 0.57 um more width in each slice row; about 358.2 x 117.45 um

# POWER OF THE LOCKED WORKLOAD, AS D0 AND E0

[[goal]]
figure = "power_mw"
max = 152                     # E0 138.6 mW in release 1.3; four slices at 32.0, the kernel at 20.0 and the top's own 3.3 mW
