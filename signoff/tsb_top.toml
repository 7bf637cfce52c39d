# =============================================================================
# tsb_top.toml
# Sign-off configuration of the top level
# =============================================================================

include = "signoff/tsb_top.limits.toml"
design  = "designs/tsb_top.json"

# The partition's views: those of its routed database for the whole run. The
# early run, which CI makes before the partition is routed, reads the views
# of its placed database (-D part_views=build/flow/tsb_part/views).
[vars]
part_views = "build/flow/tsb_part/final/views"

[files]
synth = "build/flow/tsb_top/synth/tsb_top.v"
odb   = "build/flow/tsb_top/final/tsb_top.odb"
gds   = "build/flow/tsb_top/final/tsb_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tsb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsb_top_shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "tsb_part"
lef  = "$part_views/tsb_part.lef"
gds  = "build/flow/tsb_part/final/tsb_part.gds"
lib  = { slow = "$part_views/tsb_part_SS.lib", typical = "$part_views/tsb_part_TT.lib", fast = "$part_views/tsb_part_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "pass_rst_n"]
reason = "asynchronous resets, each taken through a two-stage tsb_reset_sync"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "pass_enable"
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name   = "gclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ret_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "lsu_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "seq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "bar_*"
modes     = ["shift"]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pass_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pass_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
