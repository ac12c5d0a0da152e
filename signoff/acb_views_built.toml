# ------------------------------------------------------------------
# acb_views_built.toml: the partitions' views from their layouts
# ------------------------------------------------------------------

[[macro]]
name = "acb_bank_group"
lef  = "build/bank_group/abstract/acb_bank_group.lef"
gds  = "build/bank_group/final/bank_group.gds"
lib  = { slow = "build/bank_group/abstract/acb_bank_group_slow.lib", fast = "build/bank_group/abstract/acb_bank_group_fast.lib", typical = "build/bank_group/abstract/acb_bank_group_typical.lib" }

[[macro]]
name = "acb_copy_engine"
lef  = "build/copy_engine/abstract/acb_copy_engine.lef"
gds  = "build/copy_engine/final/copy_engine.gds"
lib  = { slow = "build/copy_engine/abstract/acb_copy_engine_slow.lib", fast = "build/copy_engine/abstract/acb_copy_engine_fast.lib", typical = "build/copy_engine/abstract/acb_copy_engine_typical.lib" }
