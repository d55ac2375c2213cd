# ==============================================================================
# place.tcl : scan chains stitched by location after global placement
# ==============================================================================

source $::env(MONDEGO_FLOW)/scan.tcl
scan_stitch_chains
