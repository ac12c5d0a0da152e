# ------------------------------------------------------------------------------
# mutation.sed: top survivor 102 in a group's update queue
# ------------------------------------------------------------------------------

# Entry 7 takes the pins when it is already taken instead of when it is free
s/tail\[i\] = !kept\[i\] && kept\[i-1\];/tail[i] = ((i == 7) ? kept[i] : !kept[i]) \&\& kept[i-1];/
