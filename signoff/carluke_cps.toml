include = "signoff/carluke_cps.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/carluke_cps.v"
odb = "build/final/carluke_cps.odb"
gds = "build/final/carluke_cps.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the core_clk and axi_clk trees, transparent while the launching clock is low"
