# ------------------------------------------------------------------
# acb.toml: sign-off of the top level
# ------------------------------------------------------------------

include  = ["signoff/acb.limits.toml", "signoff/acb_views_$views.toml"]
design   = "design.json"
patience = 3

# Views of the partitions: "built" after their layouts, "none" before them
[vars]
views = "built"

[files]
synth = "build/acb/synth/acb.v"
def   = "build/acb/final/acb.def"
gds   = "build/acb/final/acb.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acb_shift.sdc"]

# ------------------------------------------------------------------
# Hardened partitions and memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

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
# Reserved command bits
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
          "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
          "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127 to 116 of a copy command are reserved and ignored (Lorient-ACB Specification, section 6.1)"

# ------------------------------------------------------------------
# Port budgets that the specification sets beside the locked ones
# ------------------------------------------------------------------

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.178]
output_ns = [0.0, 0.178]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

# In shift the functional ports keep their functional budgets

[[timing.port]]
name      = "ls_*"
modes     = ["shift"]
input_ns  = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "wake_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]
