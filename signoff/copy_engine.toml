# ------------------------------------------------------------------
# copy_engine.toml: sign-off of the copy engine partition
# ------------------------------------------------------------------

include = "signoff/copy_engine.limits.toml"
design  = "designs/copy_engine.json"

[files]
synth = "build/copy_engine/synth/copy_engine.v"
def   = "build/copy_engine/final/copy_engine.def"
gds   = "build/copy_engine/final/copy_engine.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/copy_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/copy_engine_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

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
