# carluke-cps, speed grade of 950 MHz: the targets of the statement of work with the core clock
# raised from 850 to 950 MHz. Port budgets keep their share of the period, the SRAM power
# estimate scales with the read rate, and the block keeps release 1.2's outline, lanes and
# 1.0% share of the static IR drop. Every other target is the statement's.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 cells
cells = 104000

# the block's share of the statement's 2% per rail since release 1.2
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full read rate: the statement's 2.5 mW at 850 MHz, scaled to 950 MHz
[power]
macro_mw = { fakeram_256x64 = 2.8 }

# core clock, 950 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, 475 MHz, half the core clock from the same source
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.104
uncertainty_ns = [0.008, 0.070]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# ingest port, and the core reset from the same controller: 45% of the core period
[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.474]
output_ns = [0.0, 0.474]

# candidate output port, abutting the scheduler: 40% of the core period
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AXI4-Lite port and its reset: 50% of the AXI4-Lite period
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.055]
output_ns = [0.0, 1.055]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# neighbours' drivers and pin loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# lanes: 8, as in release 1.1
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# sustained scan rate: one user per lane per cycle
[[goal]]
figure = "users_per_lane_cycle"
value = "bench_users_per_cycle / bench_lanes"
min = 1

# command to last candidate: at most 4,096/lanes + 32 cycles
[[goal]]
figure = "latency_beyond_scan_cycles"
value = "bench_latency_cycles - 4096 / bench_lanes"
max = 32

# March C- on all banks in parallel
[[goal]]
figure = "bench_bist_cycles"
max = 3000

# the outline of releases 1.0 to 1.2: die 259.470 by 186.840 um, core 255.150 by 182.520 um
[[goal]]
figure = "die_area_um2"
min = 48479
max = 48480

[[goal]]
figure = "die_width_um"
min = 259.46
max = 259.48

[[goal]]
figure = "die_height_um"
min = 186.83
max = 186.85

[[goal]]
figure = "core_width_um"
min = 255.14
max = 255.16

[[goal]]
figure = "core_height_um"
min = 182.51
max = 182.53
