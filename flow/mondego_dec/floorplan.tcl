# ==============================================================================
# floorplan.tcl : notch keep-out and scan replacement after floorplan
# ==============================================================================

# The notch lies outside the die polygon, which already keeps rows, taps and
# straps out of it. The blockage also keeps global placement from spilling
# cells across the notch edges.
create_blockage -region {1100 0 2300 1100}

source $::env(MONDEGO_FLOW)/scan.tcl
scan_replace_flops
