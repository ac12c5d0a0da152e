# ------------------------------------------------------------------------------
# copy_engine_func.sdc: copy engine constraints, functional mode
# ------------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] copy_engine.sdc]
