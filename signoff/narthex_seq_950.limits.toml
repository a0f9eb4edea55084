# Narthex-SEQ limits at the 950 MHz speed grade, from the specification.
# The same block, outline and pins as the 850 MHz grade. The core clock is
# faster, and each core-clock port budget keeps its share of the period
# (the 850 MHz budget scaled by 1.052/1.176, rounded up to the picosecond).
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of about 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the IR analysis, scaled with the clock from the
# 850 MHz figures and rounded up
[power]
macro_mw.fakeram_256x128 = 3.36
macro_mw.fakeram_256x64 = 1.68
macro_mw.fakeram7_128x64 = 1.12

# clocks by mode: core clock at 950 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# neighbors' drive and pin load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# port budgets, both directions of each link
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]

[[timing.port]]
name = "cq_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# the neighbors time the LLR bus against our clock pin
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
against = "pin"

# the register ring stays on its own 200 MHz clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# sustained dispatch, from the workload run
[[goal]]
figure = "bench_jobs_per_kcycle"
min = 1000

# completion to issue of a freed successor, from the latency run
[[goal]]
figure = "bench_release_latency_max"
max = 10

# feedthrough depth in cycles, from the LLR run
[[goal]]
figure = "bench_llr_latency"
min = 3
max = 3

# the outline of the 850 MHz grade, unchanged
[[goal]]
figure = "die_area_um2"
min = 49030
max = 49031
