# ------------------------------------------------------------------
# pdn.tcl: copy engine power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]

set pdn_origin $::plan(copy_engine)
set pdn_macros {fakeram7_64x256 fakeregfile_128x64}
source [file join [file dirname [info script]] .. common partition_pdn.tcl]
