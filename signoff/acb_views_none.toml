# ------------------------------------------------------------------
# acb_views_none.toml: the partitions before their layouts exist
# ------------------------------------------------------------------

# Without views each partition has its RTL's ports and no timing arcs, which
# serves the early check of the top's constraints.

[[macro]]
name = "acb_bank_group"

[[macro]]
name = "acb_copy_engine"
