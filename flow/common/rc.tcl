# ------------------------------------------------------------------
# rc.tcl: wire parasitics for placement estimates
# ------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is a thin wire of 51 ohm/um; the tree
# is routed on M5 at about 19.
set_wire_rc -clock -layer M5
