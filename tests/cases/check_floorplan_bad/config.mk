# ------------------------------------------------------------------
# config.mk: settings of the floorplan check's bad case
# ------------------------------------------------------------------

export MAX_ROUTING_LAYER    = M7
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
