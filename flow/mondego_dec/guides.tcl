# ==============================================================================
# guides.tcl : unit regions that guide global placement
# ==============================================================================

# The flow removes synthesis buffers only ahead of timing-driven placement.
# CI places without it, and its buffer trees then pulled nets 30% longer
# and overflowed global routing, so they are removed here as well.
if {!$::env(GPL_TIMING_DRIVEN)} {
    remove_buffers
}

source $::env(MONDEGO_FLOW)/corner.tcl

# Each region holds one unit group of the floorplan. Boxes are in um and are
# snapped outwards to the site grid. The placer keeps a region's cells inside
# it and every other cell outside. The lane boxes take the whole top band,
# each with its SRAM pair, so the rest of the logic goes to the left leg and
# the strip between the combine and the ring.
set guides {
    front_end {650.0 650.0 1089.28 1112.48}     {^u_(capture|nco|mixer|cic_i|cic_q)/}
    combine   {10.12 980.0 220.0 1290.0}        {^u_fir_combine/}
    ring      {10.12 1920.0 220.0 2238.56}      {^u_ring/}
    lane_0    {220.0 1112.48 950.0 2238.56}     {^lanes\\\[0\\\]\.u_lane/}
    lane_1    {950.0 1112.48 1650.0 2238.56}    {^lanes\\\[1\\\]\.u_lane/}
    lane_2    {1650.0 1112.48 2289.42 2238.56}  {^lanes\\\[2\\\]\.u_lane/}
}

set guide_block [ord::get_db_block]
set site_row    [lindex [$guide_block getRows] 0]
set site_width  [[$site_row getSite] getWidth]
set site_height [[$site_row getSite] getHeight]
set core        [$guide_block getCoreArea]

proc snap {value origin step direction} {
    set offset [expr {double($value - $origin) / $step}]
    set steps [expr {$direction eq "down" ? floor($offset) : ceil($offset)}]
    return [expr {$origin + int($steps) * $step}]
}

# ------------------------------------------------------------------------------
# Regions and groups
# ------------------------------------------------------------------------------

set guide_boxes {}
foreach {name box pattern} $guides {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {max([snap $x0 [$core xMin] $site_width down], [$core xMin])}]
    set y0 [expr {max([snap $y0 [$core yMin] $site_height down], [$core yMin])}]
    set x1 [expr {min([snap $x1 [$core xMin] $site_width up], [$core xMax])}]
    set y1 [expr {min([snap $y1 [$core yMin] $site_height up], [$core yMax])}]
    set region [odb::dbRegion_create $guide_block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    dict set guide_boxes $name [list $x0 $y0 $x1 $y1 $pattern $group]
}

# Fixed cells inside a box (SRAMs, taps, clock muxes) join its group, since
# the placer counts only its own group's fixed cells against a region.
set members {}
foreach inst [$guide_block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {guide entry} $guide_boxes {
        lassign $entry x0 y0 x1 y1 pattern group
        if {[$inst isFixed]} {
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        } elseif {[regexp $pattern $name]} {
            dict incr members $guide
        } else {
            continue
        }
        $group addInst $inst
        break
    }
}

dict for {guide entry} $guide_boxes {
    lassign $entry x0 y0 x1 y1
    if {![dict exists $members $guide]} {
        utl::error FLW 941 "Region $guide matches no movable cell."
    }
    utl::info FLW 940 [format "Region %-9s (%.2f %.2f) (%.2f %.2f) um, %d movable cells." $guide \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [dict get $members $guide]]
}

# ------------------------------------------------------------------------------
# Notch blockage
# ------------------------------------------------------------------------------

# The placer charges every placement blockage to every region as fixed area,
# wherever the blockage lies. The die polygon brings its own blockage over the
# notch (1.297 mm2 inside the core box), which left each region with negative
# free area and made the placer diverge (GPL-0304, GPL-0305). Blockages
# outside all regions are lifted to full density for global placement only.
# The notch has no rows, so no cell can reach it, and place.tcl restores the
# blockages afterwards.
global mondego_blockages
set mondego_blockages {}
foreach blockage [$guide_block getBlockages] {
    set box [$blockage getBBox]
    set inside 0
    dict for {guide entry} $guide_boxes {
        lassign $entry x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            set inside 1
        }
    }
    if {$inside} continue
    lappend mondego_blockages $blockage [$blockage getMaxDensity]
    $blockage setMaxDensity 100
}
