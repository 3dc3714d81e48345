# Rows around macros

# The kit has no tap or end cap cells. Cut the rows under every macro and its 20 um halo,
# so that no cell lands in a keep-out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
