# Row cuts around the macros

# Cut rows a halo's width around each macro, so that no cell enters the halo.
# The kit needs no well taps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
