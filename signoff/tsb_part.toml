# =============================================================================
# tsb_part.toml
# Sign-off configuration of the bank partition
# =============================================================================

include = "signoff/tsb_part.limits.toml"
design  = "designs/tsb_part.json"

[files]
synth = "build/flow/tsb_part/synth/tsb_part.v"
odb   = "build/flow/tsb_part/final/tsb_part.odb"
gds   = "build/flow/tsb_part/final/tsb_part.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tsb_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsb_part_shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# the top's staging macro, simulated only, since the bench runs the whole top
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after placement"

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's (see doc/plan.rst)
# -----------------------------------------------------------------------------
[[timing.port]]
name       = "lsu_urgent*"
output_ns  = [0.0, 0.470]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "lsu_*"
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.380]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "bc_*"
input_ns   = [0.050, 0.470]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*rst_n"
input_ns   = [0.0, 0.470]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_ns   = [0.0, 2.5]
output_ns  = [0.0, 2.5]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.470]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "gclk"
driver     = "BUFx4_ASAP7_75t_R"
