# Rathlin-TXDSP transmit engine, ASAP7, 28 GBd grade in the second
# transmitter's outline (release 3.0)
# Limits and goals of the specification. Paths, modes' SDC files and macro views
# belong in signoff/txdsp.toml, which includes this file.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is the ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every SRAM counts 3 mW in the drop analysis.
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_128x64 = 3.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 3.0

# Clocks in functional mode: setup uncertainty 3% of the period, hold 8 ps.
# clk_dsp is the symbol rate over 24: 28 GBd gives 1.1667 GHz, 857 ps at most.
# clk_half is clk_dsp divided by two. clk_rx comes from the receiver's clock
# recovery and clk_apb from the host, so neither follows the symbol rate.
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.857
uncertainty_ns = [0.008, 0.02571]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.714
uncertainty_ns = [0.008, 0.05142]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets: the outside share of each interface's period
[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one block per polarization every 128 clk_dsp cycles
[[goal]]
figure = "bench_block_cycles"
max = 128

# Latency from a block's last symbol in to its first sample out
[[goal]]
figure = "bench_latency_cycles"
max = 640

# The latency is the same for every block
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline of the second transmitter's engine: die 351.324 um x 58.320 um,
# its height set by that array's pitch, and the core area of release 2.0
# (18,736.8 um2) rounded up to whole sites: 347.004 um x 54.000 um
[[goal]]
figure = "die_height_um"
min = 58.31
max = 58.33

[[goal]]
figure = "die_area_um2"
min = 20480
max = 20490

[[goal]]
figure = "core_area_um2"
max = 18740

# Power at the workload, run at the grade's clocks: the engine's allowance
# of release 2.0 holds at the faster grade
[[goal]]
figure = "power_mw"
max = 120
