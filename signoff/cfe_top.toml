include = "signoff/cfe_top.limits.toml"
design = "designs/cfe_top.json"

[files]
synth = "build/cfe_top/synth/netlist.v"
def = "build/cfe_top/final/cfe_top.def"
gds = "build/cfe_top/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfe_top.sdc"]
vars = { CFE_MODE = "func" }

[[mode]]
name = "capture"
sdc = ["constraints/cfe_top.sdc"]
vars = { CFE_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/cfe_top.sdc"]
vars = { CFE_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "cfe_link"
lef = "build/cfe_link/abstract/cfe_link.lef"
gds = "build/cfe_link/final/final.gds"
lib = { slow = "build/cfe_link/abstract/cfe_link_SS.lib", typical = "build/cfe_link/abstract/cfe_link_TT.lib", fast = "build/cfe_link/abstract/cfe_link_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized by two flops in the domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["capture", "shift"]
reason = "in test the tester holds both resets, and the scan chains shift through the synchronizers' flops"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments that are clocked apart (a chain that crosses from clk_core's tree to the divided clock's flops)"
