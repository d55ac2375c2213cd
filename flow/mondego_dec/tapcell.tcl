# ==============================================================================
# tapcell.tcl : well taps, with rows cut around the SRAMs
# ==============================================================================

# A 6 um halo keeps cells off the SRAM edges, where their pins need tracks
tapcell \
    -distance      14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x  6 \
    -halo_width_y  6
