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

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
