# ------------------------------------------------------------------
# acb.toml: sign-off of the top level
# ------------------------------------------------------------------

include  = "signoff/acb.limits.toml"
design   = "design.json"
patience = 3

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
name = "acb_bank_group"
lef  = "build/bank_group/abstract/acb_bank_group.lef"
gds  = "build/bank_group/final/bank_group.gds"
lib  = { slow = "build/bank_group/abstract/acb_bank_group_slow.lib", fast = "build/bank_group/abstract/acb_bank_group_fast.lib" }

[[macro]]
name = "acb_copy_engine"
lef  = "build/copy_engine/abstract/acb_copy_engine.lef"
gds  = "build/copy_engine/final/copy_engine.gds"
lib  = { slow = "build/copy_engine/abstract/acb_copy_engine_slow.lib", fast = "build/copy_engine/abstract/acb_copy_engine_fast.lib" }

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
