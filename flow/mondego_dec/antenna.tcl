# ==============================================================================
# antenna.tcl : antenna repair after global routing
# ==============================================================================

repair_antennas -iterations 5 -ratio_margin 30
