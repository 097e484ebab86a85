# rss_low_power: limits of the low-power derivative at 893 MHz in the base outline, from the specification

kind = "block"
kit = "asap7"
cells = 64000                    # as synthesized at 893 MHz before gating; the size check allows 1.5 times, 96,000

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 1.5    # each SRAM at 1.5 mW for the drop
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.12              # crossings and asynchronous inputs: one core period

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ports by interface
[[timing.port]]
name = ["parse_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["qm_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency from the workload bench
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_dispatch_latency"
max = 6

# the base outline: die 240.84 x 120.42 um, the base's slot in the top's floorplan
[[goal]]
figure = "die_area_um2"
max = 29010

[[goal]]
figure = "die_width_um"
min = 240.83
max = 240.85

[[goal]]
figure = "die_height_um"
min = 120.41
max = 120.43

# the derivative's target: power at the workload, typical corner, for each instance
[[goal]]
figure = "power_mw"
max = 90
