# ==============================================================================
# mondego_dec_ports.sdc : port drive, load and transition limit
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The kit's own limit. It also binds the SRAM pins, whose Liberty limit of
# 0.04 ns lies below any slew that a kit cell can drive.
set_max_transition 1.5 [current_design]
