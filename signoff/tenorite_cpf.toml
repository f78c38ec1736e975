include = "signoff/tenorite_cpf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tenorite_cpf.v"
def = "build/flow/final/tenorite_cpf.def"
gds = "build/flow/final/tenorite_cpf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so the tester controls reset"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# PORTS
# Drivers and loads of every port, and the test ports' budgets, which the specification leaves to the project.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the functional ports keep their functional budgets against the 10 ns shift clock.
[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

# POWER FEED
# Bump sites over the L, every 50 um for each supply, with a point on each of its M9 straps under a 16 um pad
# (make bumps).
[power]
# 12 sites of VDD, 36 points on its straps
sources.VDD = [
    ["M9", 32.130, 25.000],
    ["M9", 26.730, 25.000],
    ["M9", 21.330, 25.000],
    ["M9", 80.730, 25.000],
    ["M9", 75.330, 25.000],
    ["M9", 69.930, 25.000],
    ["M9", 129.330, 25.000],
    ["M9", 123.930, 25.000],
    ["M9", 118.530, 25.000],
    ["M9", 177.930, 25.000],
    ["M9", 172.530, 25.000],
    ["M9", 167.130, 25.000],
    ["M9", 231.930, 25.000],
    ["M9", 226.530, 25.000],
    ["M9", 221.130, 25.000],
    ["M9", 32.130, 75.000],
    ["M9", 26.730, 75.000],
    ["M9", 21.330, 75.000],
    ["M9", 80.730, 75.000],
    ["M9", 75.330, 75.000],
    ["M9", 69.930, 75.000],
    ["M9", 129.330, 75.000],
    ["M9", 123.930, 75.000],
    ["M9", 118.530, 75.000],
    ["M9", 177.930, 75.000],
    ["M9", 172.530, 75.000],
    ["M9", 167.130, 75.000],
    ["M9", 231.930, 75.000],
    ["M9", 226.530, 75.000],
    ["M9", 221.130, 75.000],
    ["M9", 32.130, 125.000],
    ["M9", 26.730, 125.000],
    ["M9", 21.330, 125.000],
    ["M9", 80.730, 125.000],
    ["M9", 75.330, 125.000],
    ["M9", 69.930, 125.000],
]
# 10 sites of VSS, 30 points on its straps
sources.VSS = [
    ["M9", 56.430, 25.000],
    ["M9", 51.030, 25.000],
    ["M9", 45.630, 25.000],
    ["M9", 105.030, 25.000],
    ["M9", 99.630, 25.000],
    ["M9", 94.230, 25.000],
    ["M9", 153.630, 25.000],
    ["M9", 148.230, 25.000],
    ["M9", 142.830, 25.000],
    ["M9", 207.630, 25.000],
    ["M9", 202.230, 25.000],
    ["M9", 196.830, 25.000],
    ["M9", 56.430, 75.000],
    ["M9", 51.030, 75.000],
    ["M9", 45.630, 75.000],
    ["M9", 105.030, 75.000],
    ["M9", 99.630, 75.000],
    ["M9", 94.230, 75.000],
    ["M9", 153.630, 75.000],
    ["M9", 148.230, 75.000],
    ["M9", 142.830, 75.000],
    ["M9", 207.630, 75.000],
    ["M9", 202.230, 75.000],
    ["M9", 196.830, 75.000],
    ["M9", 56.430, 125.000],
    ["M9", 51.030, 125.000],
    ["M9", 45.630, 125.000],
    ["M9", 105.030, 125.000],
    ["M9", 99.630, 125.000],
    ["M9", 94.230, 125.000],
]
