# ----------------------------------------------------------------------
# mhe_common.toml    Sign-off settings shared by the base and its ECOs
# ----------------------------------------------------------------------

include = "signoff/mhe.limits.toml"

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

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Each reset pin enters only the first stage of its mhe_reset_sync, and
# core_rst_n a second one in cfg_clk
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.rst_meta_q", "u_core_rst_cfg_sync.rst_meta_q"]
reason = "asynchronous reset pin, synchronized in assertion and release in each domain it clears"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_rst_sync.rst_meta_q"]
reason = "asynchronous reset pin, synchronized in assertion and release"

# Four-phase handshakes of the commit and the status transfer
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.commit_req", "u_cfg_regs.status_ack", "u_core_cfg.commit_ack", "u_core_cfg.status_req"]
reason = "request and acknowledge levels of the commit and status handshakes, each through a two-stage mhe_sync"

# Data held stable by the handshakes while the other side samples it. The
# staging set is one clock-gated register a ring byte (g_byte), and the
# cell size one of its own.
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.g_byte[*].byte_q", "u_cfg_regs.stg_cell_size"]
to     = ["u_core_cfg.act_weight", "u_core_cfg.act_origin_x", "u_core_cfg.act_origin_y",
          "u_core_cfg.act_lambda", "u_core_cfg.act_floor", "u_core_cfg.act_cell_size"]
reason = "the staging set is held while the commit request is high, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_cfg.status_data"]
to     = ["u_cfg_regs.errors_q", "u_cfg_regs.frame_count_q"]
reason = "the status word is held while the status request is high, and the cfg side loads it on the synchronized request"
