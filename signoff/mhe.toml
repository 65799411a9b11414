# ----------------------------------------------------------------------
# mhe.toml    Sign-off configuration of the mhe block
# ----------------------------------------------------------------------

include = "signoff/mhe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/mhe/1_synth.v"
odb   = "build/flow/results/mhe/6_final.odb"
gds   = "build/flow/results/mhe/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mhe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mhe_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's model ORs write data into the stored word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The kit ships only an empty stub of this macro
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
