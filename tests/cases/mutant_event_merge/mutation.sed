# ------------------------------------------------------------------------------
# mutation.sed: bank group mutant 6 in the event merge
# ------------------------------------------------------------------------------

# The pair term of the distance-4 step into bit 14 of the order takes
# one[14] as 1
s/two\[i\] = two\[i\] | two\[i-distance\] | (one\[i\] & one\[i-distance\]);/two[i] = two[i] | two[i-distance] | (((distance == 4 \&\& i == 14) ? 1'b1 : one[i]) \& one[i-distance]);/
