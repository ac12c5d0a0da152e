# ------------------------------------------------------------------------------
# mutation.sed: copy engine mutant 7 in the cut wrapper
# ------------------------------------------------------------------------------

# The same change as the setup and walker case, compared in a wrapper where
# setup_valid and setup_start_plane_row alone join the two
s/end else if (state == SETUP_SUM_PLANE_ROW) begin/end else if (1'b1) begin/
