include = "signoff/cfe_link.limits.toml"
name = "cfe_link_1g06"
design = "designs/cfe_link.json"

[files]
synth = "build/cfe_link/synth/netlist.v"
def = "build/cfe_link/eco1g06/round1/cfe_link.def"
gds = "build/cfe_link/eco1g06/round1/final.gds"

# POWER
# The workload runs at the grade's period: the bench takes the first
# +period_ns it is given, ahead of the 0.98 ns that the sign-off command adds.
[power]
workload = "test=workload +period_ns=0.943"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfe_link.sdc"]
vars = { CFE_MODE = "func", CFE_PERIOD_PS = "943" }

[[mode]]
name = "capture"
sdc = ["constraints/cfe_link.sdc"]
vars = { CFE_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/cfe_link.sdc"]
vars = { CFE_MODE = "shift" }

# PORT BUDGETS
# Shares of the period taken outside the partition in func. The top gives its
# PHY pins 40% and the rest of its pins 30%, and every top pin has a flop
# beside it. A partition output leaves a flop, and a partition input reaches a
# flop through at most two gates, so the partition needs about 150 ps for an
# output and 200 ps for an input (clock to output or setup, two gates, and up
# to 140 um of buffered wire at the slow corner), which is under 40%.
# - PHY: the top's pin lies under the partition's south edge, and its wire and
#   port buffer take about 5%, so 40% + 5% = 45%.
# - Dispatch, responses, configuration and status: the top's flops for these
#   ports stand in the strip above the partitions, up to 260 um away (half the
#   top's width, from an end partition to the centre). That wire, a clock to
#   output or setup and two gates take about 55%, so 60%.
# - Queue counts (dsp_pending): these feed the top's matcher, which books
#   links and groups from them in one cycle. On the top's layout of run 015
#   they took 210 ps of buffered wire from the end partition and 510 ps of
#   matching logic, with setup and uncertainty about 78% of the period, and
#   missed setup by 7 ps at sign-off. So they get 78%, and the partition
#   drives them from the flop through a strong buffer.
# - Reset and test: the reset comes from the top's reset pipeline and the scan
#   ports from the top's north pins, across the strip: 30% + 20% = 50%.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["dsp_pending*"]
modes = ["func"]
output_pct = [0, 78]

[[timing.port]]
name = ["dsp_*", "rsp_*", "cfg_*", "sts_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# The top's profile table is part of the bench's RTL here.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test port of the partition's pin plan; the partition has no clock gate or test mux yet that reads it"

# FROZEN
# The grade is a timing ECO on the base's final layout: sizes, threshold
# swaps, buffers and the places of changed cells only.
[frozen]
start = "build/cfe_link/final/cfe_link.def"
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
