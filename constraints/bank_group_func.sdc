# ------------------------------------------------------------------------------
# bank_group_func.sdc: bank group constraints, functional mode
# ------------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] bank_group.sdc]
