# ------------------------------------------------------------------------------
# bank_group_shift.sdc: bank group constraints, scan shift mode
# ------------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] bank_group.sdc]
