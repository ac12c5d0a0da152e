# ------------------------------------------------------------------
# pdn.tcl: bank group power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]

set pdn_origin $::plan(bank_group_0)
set pdn_macros {fakeram_256x64}
source [file join [file dirname [info script]] .. common partition_pdn.tcl]
