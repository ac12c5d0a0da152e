# ------------------------------------------------------------------------------
# bank_group.sdc: bank group constraints with a port that does not exist
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. constraints bank_group.sdc]

# The lane ports are lane_req_*, so this matches nothing
set_input_delay -clock clk -max 630 [get_ports lane_request_valid]
