# ------------------------------------------------------------------------------
# copy_engine_shift.sdc: copy engine constraints, scan shift mode
# ------------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] copy_engine.sdc]
