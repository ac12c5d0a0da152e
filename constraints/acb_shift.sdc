# ------------------------------------------------------------------------------
# acb_shift.sdc: top-level constraints, scan shift mode
# ------------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] acb.sdc]
