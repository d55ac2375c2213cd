# ==============================================================================
# pdn.tcl : core grid on met4 and met5, and a grid over each SRAM
# ==============================================================================

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}   -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}   -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The met5 straps sit on the chip's pitch of 54.4 um for each net, VSS and VDD
# alternating every 27.2 um from a first strap centre 27.2 um above the die's
# lower edge. The pitch is below the narrowest channel of 60 um, so that
# straps of both nets cross every channel.
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set met5_offset [expr {27.2 - $core_y}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 1.6 -pitch 54.4  -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto its met4 rings (vccd1, vssd1)
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
