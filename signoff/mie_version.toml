include = "signoff/mie_version.limits.toml"
design = "designs/mie_version.json"

[files]
synth = "build/mie_version/synth/mie_version.v"
def = "build/mie_version/final/mie_version.def"
gds = "build/mie_version/final/mie_version.gds"

[[mode]]
name = "func"
sdc = ["constraints/mie_version.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_version.shift.sdc"]

# port budgets, derived in Constraints (Partition ports)
[[timing.port]]
name = "key*"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# The version partition is tested where it stands in the top's bench, which
# also builds the slices and their SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the chain are put in after the floorplan, and functional mode holds scan_en low"

# Power over the workload traffic that both revisions run, up to where the
# ECO revision's testbench goes on with its scrubbed-read mix
[power]
to_ns = "workload_end_ns"
