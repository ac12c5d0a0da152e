# ------------------------------------------------------------------
# bank_group_eco.toml: sign-off of the bank group after the error-bit ECO
# ------------------------------------------------------------------

include = "signoff/bank_group.limits.toml"
design  = "$tree/designs/bank_group.json"

# The patched sources come from make eco-tree. CI also points tree at a
# copy with the signed-off updater, where the bench must fail.
[vars]
tree = "build/eco"

# ------------------------------------------------------------------
# Layout of the ECO, written by the physical ECO step
# ------------------------------------------------------------------

[files]
synth = "build/eco/bank_group/synth/bank_group.v"
def   = "build/eco/bank_group/final/bank_group.def"
gds   = "build/eco/bank_group/final/bank_group.gds"

[frozen]
start  = "build/bank_group/final/bank_group.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the four placed copies and the top's routes meet the signed-off pins and outline"

# Touched instances, a share of the partition's placed cells
[[goal]]
figure = "eco_touched_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 3.0

# ------------------------------------------------------------------
# Modes, macros, scan, crossings and port budgets, as signed off
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bank_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bank_group_shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The copy engine's memories, for the top's bench alone

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[[crossing]]
scheme = "static"
from   = ["group_mirror"]
reason = "tied to a constant in the top, 0 for groups 0 and 1 and 1 for the mirrored groups 2 and 3"

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "lane_req_*"
input_ns = [0.060, 0.600]

[[timing.port]]
name     = "lane_kill"
input_ns = [0.060, 0.395]

[[timing.port]]
name     = "sector_*"
input_ns = [0.060, 0.650]

[[timing.port]]
name      = "update_*"
input_ns  = [0.060, 0.600]
output_ns = [0.0, 0.700]

[[timing.port]]
name     = "rst_n"
input_ns = [0.060, 0.700]

[[timing.port]]
name      = "lane_ret_*"
output_ns = [0.0, 0.665]

[[timing.port]]
name      = "lane_stall"
output_ns = [0.0, 0.690]

[[timing.port]]
name     = "far_req_in_*"
input_ns = [0.060, 0.200]

[[timing.port]]
name      = "far_req_out_*"
output_ns = [0.0, 0.465]

[[timing.port]]
name     = "far_ret_in_*"
input_ns = [0.010, 0.400]

[[timing.port]]
name      = "far_ret_out_*"
output_ns = [0.0, 0.250]

[[timing.port]]
name      = "event_*"
output_ns = [0.0, 0.640]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
