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

# The bank groups' memory, for the top's bench alone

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

# ------------------------------------------------------------------
# Reserved command bits
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
          "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
          "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127 to 116 of a copy command are reserved and ignored (Lorient-ACB Specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["ce_enable"]
reason = "the top holds cmd_ready low at its pins while CE_CONTROL.enable is 0, and the engine performs every command it has taken (Lorient-ACB Interface, section 5); the pin stays in the frozen pin plan"

# ------------------------------------------------------------------
# Port budgets, derived in the budget document
# ------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "xin_req_*"
input_ns = [0.010, 0.405]

[[timing.port]]
name      = "xreq_*"
output_ns = [0.0, 0.285]

[[timing.port]]
name     = "xret_*"
input_ns = [0.010, 0.190]

[[timing.port]]
name      = "xout_ret_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name     = "group_stall"
input_ns = [0.060, 0.153]

[[timing.port]]
name      = "group_kill"
output_ns = [0.0, 0.478]

[[timing.port]]
name     = "lane_cancel"
input_ns = [0.060, 0.130]

[[timing.port]]
name      = "lane_kill"
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "*_pulse"
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "ce_*"
input_ns  = [0.060, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "sector_*"
output_ns = [0.0, 0.240]

[[timing.port]]
name      = "update_*"
input_ns  = [0.060, 0.190]
output_ns = [0.0, 0.290]

[[timing.port]]
name      = "cmd_*"
input_ns  = [0.020, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = "fab_rsp_*"
input_ns  = [0.020, 0.210]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = "fab_rd_*"
input_ns  = [0.020, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name     = "event_*"
input_ns = [0.060, 0.400]

[[timing.port]]
name     = "store_*"
input_ns = [0.060, 0.300]

[[timing.port]]
name      = "applied_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "wake_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name     = "rst_n"
input_ns = [0.060, 0.650]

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
