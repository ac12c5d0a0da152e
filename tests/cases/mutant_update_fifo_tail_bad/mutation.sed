# ------------------------------------------------------------------------------
# mutation.sed: update queue mutant that the copy engine reaches
# ------------------------------------------------------------------------------

# Entry 5 takes the pins when it is already taken instead of when it is free.
# The engine's registered full flag lets the queue reach six entries, so a
# push into entry 5 is lost.
s/tail\[i\] = !kept\[i\] && kept\[i-1\];/tail[i] = ((i == 5) ? kept[i] : !kept[i]) \&\& kept[i-1];/
