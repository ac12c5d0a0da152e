# ------------------------------------------------------------------------------
# mutation.sed: event merge mutant that changes its outputs
# ------------------------------------------------------------------------------

# The pair term of the distance-4 step into bit 7 of the order takes one[7]
# as 1. Bit 7 is bank 7 inside the start mask, which every reset sets.
s/two\[i\] = two\[i\] | two\[i-distance\] | (one\[i\] & one\[i-distance\]);/two[i] = two[i] | two[i-distance] | (((distance == 4 \&\& i == 7) ? 1'b1 : one[i]) \& one[i-distance]);/
