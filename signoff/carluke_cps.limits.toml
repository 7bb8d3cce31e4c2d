# carluke-cps candidate preselection engine: targets of the statement of work
kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full read rate, an estimate
[power]
macro_mw = { fakeram_256x64 = 2.5 }

# core clock, 850 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, 425 MHz from the same source
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.352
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

# ingest port, and the core reset from the same controller
[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# candidate output port, abutting the scheduler
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite port and its reset
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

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

# lanes: planned 16, accepted 8 to 16
[[goal]]
figure = "bench_lanes"
min = 8
max = 16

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

# frozen outline: die 259.470 by 186.840 um, from 53% starting utilization at about 1.4:1
[[goal]]
figure = "die_area_um2"
min = 48479
max = 48480
