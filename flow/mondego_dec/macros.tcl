# ==============================================================================
# macros.tcl : SRAM banks in lane columns along the top band
# ==============================================================================

# Each lane is a column of the top band: its delay-line bank at the bottom
# (R0), its coefficient bank at the top (MX) and the lane's MAC logic in the
# channel between them. Lane 0 stands over the left column, lanes 1 and 2 over
# the notch. The columns leave at least 60 um to each other and to the outline.
set column_x {270.02 1160.12 1759.96}

# Top edges lie 0.8 um above a multiple of 6.9 um
set delay_bank_y 1162.7
set coef_bank_y  1790.6

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^lanes\\\[([0-9]+)\\\]\.u_lane/u_(delay|coef)_bank/u_macro$} $name -> lane bank]} {
        utl::error FLW 910 "Macro $name belongs to no lane bank."
    }
    if {$lane >= [llength $column_x]} {
        utl::error FLW 911 "Lane $lane has no column in the floorplan."
    }
    set x [lindex $column_x $lane]
    if {$bank eq "delay"} {
        place_macro -macro_name $name -location [list $x $delay_bank_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $coef_bank_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    lappend lanes $lane
}

if {[llength [lsort -unique $lanes]] != [llength $column_x]} {
    utl::error FLW 912 "The floorplan has [llength $column_x] lane columns, the netlist [llength [lsort -unique $lanes]] lanes."
}
