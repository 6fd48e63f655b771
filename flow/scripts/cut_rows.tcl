# Row cuts around macros

# Cut the rows a fixed distance around every macro. The cut is the keep-out
# in which no cell is placed next to a macro's edge.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
