# ------------------------------------------------------------------
# bank_group.toml: sign-off of the bank group partition
# ------------------------------------------------------------------

include = "signoff/bank_group.limits.toml"
design  = "designs/bank_group.json"

[files]
synth = "build/bank_group/synth/bank_group.v"
def   = "build/bank_group/final/bank_group.def"
gds   = "build/bank_group/final/bank_group.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bank_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bank_group_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["group_mirror"]
reason = "tied to a constant in the top, 0 for groups 0 and 1 and 1 for the mirrored groups 2 and 3"

# ------------------------------------------------------------------
# Port budgets, derived in the budget document
# ------------------------------------------------------------------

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
