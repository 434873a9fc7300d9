include = "signoff/mie_top.limits.toml"
design = "design.json"

[files]
synth = "build/mie_top/synth/mie_top.v"
def = "build/mie_top/final/mie_top.def"
gds = "build/mie_top/final/mie_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mie_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_top.shift.sdc"]

# port budgets beyond the specification's, derived in Constraints (Top ports)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xb_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# hardened partitions
[[macro]]
name = "mie_slice"
lef = "build/mie_slice/views/mie_slice.lef"
gds = "build/mie_slice/views/mie_slice.gds"
lib = { slow = "build/mie_slice/views/mie_slice_SS.lib", typical = "build/mie_slice/views/mie_slice_TT.lib", fast = "build/mie_slice/views/mie_slice_FF.lib" }

[[macro]]
name = "mie_version"
lef = "build/mie_version/views/mie_version.lef"
gds = "build/mie_version/views/mie_version.gds"
lib = { slow = "build/mie_version/views/mie_version_SS.lib", typical = "build/mie_version/views/mie_version_TT.lib", fast = "build/mie_version/views/mie_version_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan, and functional mode holds scan_en and test_mode low"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n", "xbar_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "xbar_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer stages load from their chains, and the tester holds the reset pins high"

# test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before a test and held through it"
