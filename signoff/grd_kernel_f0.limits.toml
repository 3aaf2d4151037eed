kind = "block"
kit = "asap7"
cells = 42000                 # twice the kernel estimate of 21,000

[limits]
ir_drop_pct = 1.0             # half of the 2% per rail; the top takes the other half

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.23     # 4 mW at 1.06 GHz, scaled with the clock
macro_mw.fakeregfile_64x64 = 3.17   # 3 mW at 1.06 GHz, scaled with the clock

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.892             # 1.12 GHz grade, as C0 to E1
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# POWER OF THE LOCKED WORKLOAD, AS D0 AND E0

[[goal]]
figure = "power_mw"
max = 20.0                    # E0 18.34 mW in release 1.3
