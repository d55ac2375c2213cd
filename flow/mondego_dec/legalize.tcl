# ==============================================================================
# legalize.tcl : tie cell spacing and supplies before legalisation
# ==============================================================================

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers from repair join the supplies here
global_connect
