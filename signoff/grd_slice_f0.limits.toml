kind = "block"
kit = "asap7"
cells = 46000                 # twice the slice estimate of 23,000

[limits]
ir_drop_pct = 1.0             # half of the 2% per rail; the top takes the other half

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 2.25     # 2 mW a 256x32 at 1.06 GHz, scaled with the word width and the clock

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
max = 32.0                    # E0 29.20 mW in release 1.3; about 30.6 mW with the 256x34 figure and the parity checks
