# ----------------------------------------------------------------
# rows.tcl    Cell rows cut around the macro halos
# ----------------------------------------------------------------

# The kit has no tap or end cells. Cutting the rows around each macro
# keeps every standard cell out of its halo.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
