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
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clk_rst.u_port_hold", "u_clk_rst.u_port_open"]
modes = ["func"]
reason = "rst_cfg_n resets and sets the register port's two opening flops at once, and clk_cfg releases them through both"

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

# POWER
[power]
# The partition counts with the power of its own sign-off run (run 022,
# 73.9 mW), so that the drop includes it also where that run is not in the
# build folder.
macro_mw = { cfe_link = 73.9 }

# Flip-chip bumps, 16 um pads. VDD and VSS alternate 25 um apart along rows
# 50 um apart, so that each rail stands on a 50 um grid. One row runs along
# the middle of the partitions' M5 pins (y = 88.02 um), where their current
# enters the top's grid. Each pad feeds the M9 strap under it at three points
# 5 um apart.
sources.VDD = [
  ["M9", 11.6, 33.02], ["M9", 11.6, 38.02], ["M9", 11.6, 43.02],
  ["M9", 11.6, 83.02], ["M9", 11.6, 88.02], ["M9", 11.6, 93.02],
  ["M9", 11.6, 133.02], ["M9", 11.6, 138.02], ["M9", 11.6, 143.02],
  ["M9", 11.6, 183.02], ["M9", 11.6, 188.02], ["M9", 11.6, 193.02],
  ["M9", 61.6, 33.02], ["M9", 61.6, 38.02], ["M9", 61.6, 43.02],
  ["M9", 61.6, 83.02], ["M9", 61.6, 88.02], ["M9", 61.6, 93.02],
  ["M9", 61.6, 133.02], ["M9", 61.6, 138.02], ["M9", 61.6, 143.02],
  ["M9", 61.6, 183.02], ["M9", 61.6, 188.02], ["M9", 61.6, 193.02],
  ["M9", 111.6, 33.02], ["M9", 111.6, 38.02], ["M9", 111.6, 43.02],
  ["M9", 111.6, 83.02], ["M9", 111.6, 88.02], ["M9", 111.6, 93.02],
  ["M9", 111.6, 133.02], ["M9", 111.6, 138.02], ["M9", 111.6, 143.02],
  ["M9", 111.6, 183.02], ["M9", 111.6, 188.02], ["M9", 111.6, 193.02],
  ["M9", 161.6, 33.02], ["M9", 161.6, 38.02], ["M9", 161.6, 43.02],
  ["M9", 161.6, 83.02], ["M9", 161.6, 88.02], ["M9", 161.6, 93.02],
  ["M9", 161.6, 133.02], ["M9", 161.6, 138.02], ["M9", 161.6, 143.02],
  ["M9", 161.6, 183.02], ["M9", 161.6, 188.02], ["M9", 161.6, 193.02],
  ["M9", 211.6, 33.02], ["M9", 211.6, 38.02], ["M9", 211.6, 43.02],
  ["M9", 211.6, 83.02], ["M9", 211.6, 88.02], ["M9", 211.6, 93.02],
  ["M9", 211.6, 133.02], ["M9", 211.6, 138.02], ["M9", 211.6, 143.02],
  ["M9", 211.6, 183.02], ["M9", 211.6, 188.02], ["M9", 211.6, 193.02],
  ["M9", 261.6, 33.02], ["M9", 261.6, 38.02], ["M9", 261.6, 43.02],
  ["M9", 261.6, 83.02], ["M9", 261.6, 88.02], ["M9", 261.6, 93.02],
  ["M9", 261.6, 133.02], ["M9", 261.6, 138.02], ["M9", 261.6, 143.02],
  ["M9", 261.6, 183.02], ["M9", 261.6, 188.02], ["M9", 261.6, 193.02],
  ["M9", 311.6, 33.02], ["M9", 311.6, 38.02], ["M9", 311.6, 43.02],
  ["M9", 311.6, 83.02], ["M9", 311.6, 88.02], ["M9", 311.6, 93.02],
  ["M9", 311.6, 133.02], ["M9", 311.6, 138.02], ["M9", 311.6, 143.02],
  ["M9", 311.6, 183.02], ["M9", 311.6, 188.02], ["M9", 311.6, 193.02],
  ["M9", 361.6, 33.02], ["M9", 361.6, 38.02], ["M9", 361.6, 43.02],
  ["M9", 361.6, 83.02], ["M9", 361.6, 88.02], ["M9", 361.6, 93.02],
  ["M9", 361.6, 133.02], ["M9", 361.6, 138.02], ["M9", 361.6, 143.02],
  ["M9", 361.6, 183.02], ["M9", 361.6, 188.02], ["M9", 361.6, 193.02],
  ["M9", 411.6, 33.02], ["M9", 411.6, 38.02], ["M9", 411.6, 43.02],
  ["M9", 411.6, 83.02], ["M9", 411.6, 88.02], ["M9", 411.6, 93.02],
  ["M9", 411.6, 133.02], ["M9", 411.6, 138.02], ["M9", 411.6, 143.02],
  ["M9", 411.6, 183.02], ["M9", 411.6, 188.02], ["M9", 411.6, 193.02],
  ["M9", 461.6, 33.02], ["M9", 461.6, 38.02], ["M9", 461.6, 43.02],
  ["M9", 461.6, 83.02], ["M9", 461.6, 88.02], ["M9", 461.6, 93.02],
  ["M9", 461.6, 133.02], ["M9", 461.6, 138.02], ["M9", 461.6, 143.02],
  ["M9", 461.6, 183.02], ["M9", 461.6, 188.02], ["M9", 461.6, 193.02],
  ["M9", 511.6, 33.02], ["M9", 511.6, 38.02], ["M9", 511.6, 43.02],
  ["M9", 511.6, 83.02], ["M9", 511.6, 88.02], ["M9", 511.6, 93.02],
  ["M9", 511.6, 133.02], ["M9", 511.6, 138.02], ["M9", 511.6, 143.02],
  ["M9", 511.6, 183.02], ["M9", 511.6, 188.02], ["M9", 511.6, 193.02],
  ["M9", 561.6, 33.02], ["M9", 561.6, 38.02], ["M9", 561.6, 43.02],
  ["M9", 561.6, 83.02], ["M9", 561.6, 88.02], ["M9", 561.6, 93.02],
  ["M9", 561.6, 133.02], ["M9", 561.6, 138.02], ["M9", 561.6, 143.02],
  ["M9", 561.6, 183.02], ["M9", 561.6, 188.02], ["M9", 561.6, 193.02],
]
sources.VSS = [
  ["M9", 36.6, 33.02], ["M9", 36.6, 38.02], ["M9", 36.6, 43.02],
  ["M9", 36.6, 83.02], ["M9", 36.6, 88.02], ["M9", 36.6, 93.02],
  ["M9", 36.6, 133.02], ["M9", 36.6, 138.02], ["M9", 36.6, 143.02],
  ["M9", 36.6, 183.02], ["M9", 36.6, 188.02], ["M9", 36.6, 193.02],
  ["M9", 86.6, 33.02], ["M9", 86.6, 38.02], ["M9", 86.6, 43.02],
  ["M9", 86.6, 83.02], ["M9", 86.6, 88.02], ["M9", 86.6, 93.02],
  ["M9", 86.6, 133.02], ["M9", 86.6, 138.02], ["M9", 86.6, 143.02],
  ["M9", 86.6, 183.02], ["M9", 86.6, 188.02], ["M9", 86.6, 193.02],
  ["M9", 136.6, 33.02], ["M9", 136.6, 38.02], ["M9", 136.6, 43.02],
  ["M9", 136.6, 83.02], ["M9", 136.6, 88.02], ["M9", 136.6, 93.02],
  ["M9", 136.6, 133.02], ["M9", 136.6, 138.02], ["M9", 136.6, 143.02],
  ["M9", 136.6, 183.02], ["M9", 136.6, 188.02], ["M9", 136.6, 193.02],
  ["M9", 186.6, 33.02], ["M9", 186.6, 38.02], ["M9", 186.6, 43.02],
  ["M9", 186.6, 83.02], ["M9", 186.6, 88.02], ["M9", 186.6, 93.02],
  ["M9", 186.6, 133.02], ["M9", 186.6, 138.02], ["M9", 186.6, 143.02],
  ["M9", 186.6, 183.02], ["M9", 186.6, 188.02], ["M9", 186.6, 193.02],
  ["M9", 236.6, 33.02], ["M9", 236.6, 38.02], ["M9", 236.6, 43.02],
  ["M9", 236.6, 83.02], ["M9", 236.6, 88.02], ["M9", 236.6, 93.02],
  ["M9", 236.6, 133.02], ["M9", 236.6, 138.02], ["M9", 236.6, 143.02],
  ["M9", 236.6, 183.02], ["M9", 236.6, 188.02], ["M9", 236.6, 193.02],
  ["M9", 286.6, 33.02], ["M9", 286.6, 38.02], ["M9", 286.6, 43.02],
  ["M9", 286.6, 83.02], ["M9", 286.6, 88.02], ["M9", 286.6, 93.02],
  ["M9", 286.6, 133.02], ["M9", 286.6, 138.02], ["M9", 286.6, 143.02],
  ["M9", 286.6, 183.02], ["M9", 286.6, 188.02], ["M9", 286.6, 193.02],
  ["M9", 336.6, 33.02], ["M9", 336.6, 38.02], ["M9", 336.6, 43.02],
  ["M9", 336.6, 83.02], ["M9", 336.6, 88.02], ["M9", 336.6, 93.02],
  ["M9", 336.6, 133.02], ["M9", 336.6, 138.02], ["M9", 336.6, 143.02],
  ["M9", 336.6, 183.02], ["M9", 336.6, 188.02], ["M9", 336.6, 193.02],
  ["M9", 386.6, 33.02], ["M9", 386.6, 38.02], ["M9", 386.6, 43.02],
  ["M9", 386.6, 83.02], ["M9", 386.6, 88.02], ["M9", 386.6, 93.02],
  ["M9", 386.6, 133.02], ["M9", 386.6, 138.02], ["M9", 386.6, 143.02],
  ["M9", 386.6, 183.02], ["M9", 386.6, 188.02], ["M9", 386.6, 193.02],
  ["M9", 436.6, 33.02], ["M9", 436.6, 38.02], ["M9", 436.6, 43.02],
  ["M9", 436.6, 83.02], ["M9", 436.6, 88.02], ["M9", 436.6, 93.02],
  ["M9", 436.6, 133.02], ["M9", 436.6, 138.02], ["M9", 436.6, 143.02],
  ["M9", 436.6, 183.02], ["M9", 436.6, 188.02], ["M9", 436.6, 193.02],
  ["M9", 486.6, 33.02], ["M9", 486.6, 38.02], ["M9", 486.6, 43.02],
  ["M9", 486.6, 83.02], ["M9", 486.6, 88.02], ["M9", 486.6, 93.02],
  ["M9", 486.6, 133.02], ["M9", 486.6, 138.02], ["M9", 486.6, 143.02],
  ["M9", 486.6, 183.02], ["M9", 486.6, 188.02], ["M9", 486.6, 193.02],
  ["M9", 536.6, 33.02], ["M9", 536.6, 38.02], ["M9", 536.6, 43.02],
  ["M9", 536.6, 83.02], ["M9", 536.6, 88.02], ["M9", 536.6, 93.02],
  ["M9", 536.6, 133.02], ["M9", 536.6, 138.02], ["M9", 536.6, 143.02],
  ["M9", 536.6, 183.02], ["M9", 536.6, 188.02], ["M9", 536.6, 193.02],
  ["M9", 586.6, 33.02], ["M9", 586.6, 38.02], ["M9", 586.6, 43.02],
  ["M9", 586.6, 83.02], ["M9", 586.6, 88.02], ["M9", 586.6, 93.02],
  ["M9", 586.6, 133.02], ["M9", 586.6, 138.02], ["M9", 586.6, 143.02],
  ["M9", 586.6, 183.02], ["M9", 586.6, 188.02], ["M9", 586.6, 193.02],
]
