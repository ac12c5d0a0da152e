# ------------------------------------------------------------------------------
# mutation.sed: copy engine mutant 7 in the tile setup
# ------------------------------------------------------------------------------

# The last sum state's test is taken as 1, so setup_start_plane_row also
# loads the adder in every state that no earlier branch takes
s/end else if (state == SETUP_SUM_PLANE_ROW) begin/end else if (1'b1) begin/
