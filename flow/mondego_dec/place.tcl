# ==============================================================================
# place.tcl : guides lifted and scan chains stitched after global placement
# ==============================================================================

# The unit regions guide global placement only. They are removed before repair
# and legalisation, so that repair and clock buffers, which join no group, are
# never pushed out of a fence.
global mondego_blockages
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach {blockage density} $mondego_blockages {
    $blockage setMaxDensity $density
}

# Repair in global placement may size up a clock mux cell or an SRAM register
# where it stands (mux_status now runs to the ring at the top left). The
# packed cells are released so that legalisation can make room for it.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(MONDEGO_FLOW)/far_lane.tcl
source $::env(MONDEGO_FLOW)/scan.tcl
scan_stitch_chains
