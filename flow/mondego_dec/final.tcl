# ==============================================================================
# final.tcl : final report on the L outline
# ==============================================================================

# The L outline's notch is held by system-reserved obstructions, which the
# stock step that clears routing obstructions cannot delete. They stay.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {![$obstruction isSystemReserved]} {
            ::odb::dbObstruction_destroy_any $obstruction
        }
    }
}
