# ------------------------------------------------------------------
# acb_eco.toml: sign-off of the top level after the error-bit ECO
# ------------------------------------------------------------------

include  = ["signoff/acb.limits.toml", "signoff/acb_bumps.toml"]
design   = "$tree/design.json"
patience = 3

# The patched sources, from make eco-tree
[vars]
tree = "build/eco"

# ------------------------------------------------------------------
# Layout of the ECO, written by the physical ECO step
# ------------------------------------------------------------------

# The top's own cells and wires are those signed off. Its GDS is merged
# again with the bank group's ECO layout.
[files]
synth = "build/acb/synth/acb.v"
def   = "build/eco/acb/final/acb.def"
gds   = "build/eco/acb/final/acb.gds"

# The top's DEF is the closed top's, copied unchanged by make eco-top-gds,
# so no [frozen] table is given: sign-off refuses one whose start is the
# final layout itself. The ECO's own record compares the two files.

[[macro]]
name = "acb_bank_group"
lef  = "build/eco/bank_group/abstract/acb_bank_group.lef"
gds  = "build/eco/bank_group/final/bank_group.gds"
lib  = { slow = "build/eco/bank_group/abstract/acb_bank_group_slow.lib", fast = "build/eco/bank_group/abstract/acb_bank_group_fast.lib", typical = "build/eco/bank_group/abstract/acb_bank_group_typical.lib" }
# The bank group's own run after the ECO, under its configuration's name
report = "build/signoff/bank_group_eco/report.json"

[[macro]]
name = "acb_copy_engine"
lef  = "build/copy_engine/abstract/acb_copy_engine.lef"
gds  = "build/copy_engine/final/copy_engine.gds"
lib  = { slow = "build/copy_engine/abstract/acb_copy_engine_slow.lib", fast = "build/copy_engine/abstract/acb_copy_engine_fast.lib", typical = "build/copy_engine/abstract/acb_copy_engine_typical.lib" }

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
# Memories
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

# The partitions' power as signed off with the SRAMs at their Liberty power
# alone (run 029). The ECO adds a few gates to each bank's updater, which
# the bank group's own ECO run measures.
[power]
macro_mw.acb_bank_group  = 36.0
macro_mw.acb_copy_engine = 25.7

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ------------------------------------------------------------------
# Crossings of the resets and the register port
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
reason = "the core reset passes a two-flop synchroniser in clk before any use"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.stage1"]
reason = "the register port's reset passes a two-flop synchroniser in cfg_clk before any use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_port.request", "u_config_port.ack_core"]
reason = "the register handshake's request into clk and its acknowledge into cfg_clk (Lorient-ACB Interface, section 6)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.access_wdata", "u_config_port.access_addr", "u_config_port.access_write"]
reason = "loaded in cfg_clk only while the request is low and held while it is high; the core acts on them only with the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.rdata_core"]
to     = ["u_config_port.cfg_rdata"]
reason = "loaded in clk with the access and held while the acknowledge is high; cfg_rdata takes it only with the synchronised acknowledge"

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
