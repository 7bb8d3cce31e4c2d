include = "signoff/carluke_cps.limits.toml"
design = "build/eco1/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco1/synth/carluke_cps.v"
odb = "build/eco1/final/carluke_cps.odb"
gds = "build/eco1/final/carluke_cps.gds"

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
model = ["build/eco1/src/tb/fakeram_256x64.v"]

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

# Layout of release 1.0 that the ECO starts from
[frozen]
start = "build/final/carluke_cps.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_173362_", "_173363_", "_173364_", "_173365_", "_173367_", "_173368_", "_173369_",
    "_173370_", "_173371_", "_173372_", "_173373_", "_173374_", "_173375_", "_173376_", "_173377_",
    "_173378_", "_173379_", "_173380_", "_173381_", "_173382_", "_173383_", "_173399_", "_173400_",
    "_173401_", "_173402_", "_173414_", "_173415_", "_173416_", "_173417_", "_173429_", "_173430_",
    "_173431_", "_173432_", "_173444_", "_173445_", "_173446_", "_173447_", "_173459_", "_173461_",
    "_173462_", "_173463_", "_173464_", "_173465_", "_173466_", "_173478_", "_173480_", "_173483_",
    "_173484_", "_173485_", "_173486_", "_173487_", "_173488_", "_173500_", "_173501_", "_173502_",
    "_173503_", "_173504_", "_173505_", "_173506_", "_173507_", "_173519_", "_173520_", "_173521_",
    "_173522_", "_173523_", "_173524_", "_173525_", "_173526_", "_173538_", "_173540_", "_173541_",
    "_173542_", "_173543_", "_173544_", "_173545_", "_173557_", "_173781_", "_176542_", "_176543_",
    "_176544_", "wire4967", "wire4968"]
reason = "the 80 gates of the old cones of the read data, read response and write response registers of the AXI4-Lite slave, and the 2 wire buffers that the release's repair put on them, which drive nothing once the patch gives those registers their new inputs (doc/eco1.rst, Figures)"

# Goals of the ECO, derived in doc/eco1.rst (Figures) from the synthesized difference
[[goal]]
figure = "cells_added"
max = 717

[[goal]]
figure = "cells_removed"
max = 82

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1224
