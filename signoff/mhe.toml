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
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------

# Scan chains in the functional mode, 20% of their clock's period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# Every port in the shift mode, scan chains at 20% of the 10 ns period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "hom_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cfg_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "cfg_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# Clocks, resets and the scan enable: drivers only
[[timing.port]]
name    = "core_clk"
driver  = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "cfg_clk"
driver  = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "core_rst_n"
driver  = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "cfg_rst_n"
driver  = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "scan_en"
driver  = "BUFx2_ASAP7_75t_L"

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
