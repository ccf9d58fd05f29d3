include = "signoff/cfe_top.limits.toml"
name = "cfe_top_1g06"
design = "designs/cfe_top.json"

[files]
synth = "build/cfe_top/synth/netlist.v"
def = "build/cfe_top/eco1g06/round1/cfe_top.def"
gds = "build/cfe_top/eco1g06/round1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfe_top.sdc"]
vars = { CFE_MODE = "func", CFE_PERIOD_PS = "943" }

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

# The partition's grade views, from its own ECO database.
[[macro]]
name = "cfe_link"
lef = "build/cfe_link/eco1g06/abstract/cfe_link.lef"
gds = "build/cfe_link/eco1g06/round1/final.gds"
lib = { slow = "build/cfe_link/eco1g06/abstract/cfe_link_SS.lib", typical = "build/cfe_link/eco1g06/abstract/cfe_link_TT.lib", fast = "build/cfe_link/eco1g06/abstract/cfe_link_FF.lib" }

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

# FROZEN
# The grade is a timing ECO on the base's final layout: sizes, threshold
# swaps, buffers and the places of changed cells only.
[frozen]
start = "build/cfe_top/final/cfe_top.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# GRADE
# The change shares count against the base's standard cells. A resized cell
# that was legalized again counts twice, so the sum is on the safe side of
# the 5% limit.
[[goal]]
figure = "period_ns"
max = 0.943

[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 5.0

[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 2.0
