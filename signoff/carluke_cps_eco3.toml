include = "signoff/carluke_cps.limits.toml"
design = "build/eco3/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# The stage picks the database: the final one for sign-off.
[vars]
stage = "final"

[files]
synth = "build/eco3/synth/carluke_cps.v"
odb = "build/eco3/$stage/carluke_cps.odb"
gds = "build/eco3/final/carluke_cps.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan_in in func and mbist: the specification budgets the scan ports in shift alone. While scan_en
# is low the SI pins that scan_in reaches are not captured, and constraints/functional_ports.tcl gives
# the ports the ingest ports' budget so that no input is left unconstrained; this entry states it.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/src/tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the core_clk and axi_clk trees, transparent while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always 0; no register field lies above bit 25 (doc/interface.rst, Register map), so read data bits 31:26 are always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "in_data[76]", "in_data[77]", "in_data[78]"]
reason = "registers are 32-bit words, so address bits 1:0 select no register; no writable field holds write data bits 15:12 or 31:26 (doc/interface.rst, Register map); ingest word bits 78:76 are ignored in both word kinds (doc/interface.rst, Ingest word)"

# Release 1.3 is built from the RTL and keeps the ports, pins, pin order and outline of releases
# 1.0 to 1.2. Release 1.0's floorplan database holds them, and its pins equal those of 1.1 and 1.2
# (make eco1-pins, eco2-pins at the commit named in the README).
[frozen]
start = "build/floorplan/carluke_cps.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.3 keeps the grid of release 1.2 and its IR goal (doc/eco2.rst, Figures)
[[goal]]
figure = "ir_drop_pct"
max = 1.0
