# ------------------------------------------------------------------------------
# mutation.sed: bad input for the tile setup's proof in the walker
# ------------------------------------------------------------------------------

# setup_start_plane_row loads in the ready state instead of the last sum
# state. The value is the same, but the walker takes the tile in the first
# ready cycle, one edge before the register holds it.
s/end else if (state == SETUP_SUM_PLANE_ROW) begin/end else if (state == SETUP_READY) begin/
