# Rows around macros

# Cut the rows back to the halo, so that no cell is placed within it
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
