# ==============================================================================
# pins.tcl : pins on the edges of the L outline
# ==============================================================================

# Outline corners, in um
set outline_height 2250.0
set notch_x        1100.0
set notch_y        1100.0

# Pins on a horizontal edge use met2 and pins on a vertical edge use met3, each
# centred on a routing track. The step runs along the edge, negative to go
# left or down.
proc place_pin_row {names edge position start step} {
    switch $edge {
        horizontal {
            set layer met2
            set size  {0.28 1.0}
            set pitch 0.46
            set offset 0.23
        }
        vertical {
            set layer met3
            set size  {1.0 0.3}
            set pitch 0.68
            set offset 0.34
        }
    }
    set along $start
    foreach name $names {
        set track [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        if {$edge eq "horizontal"} {
            set location [list $track $position]
        } else {
            set location [list $position $track]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set along [expr {$along + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------------------
# Modulator, on the two notch edges next to the inner corner
# ------------------------------------------------------------------------------

place_pin_row [concat clk_a clk_b [bus mod_data 4]] vertical [expr {$notch_x - 0.5}] [expr {$notch_y - 10.0}] -6.8
place_pin_row [bus mod_tune 32] horizontal [expr {$notch_y + 0.5}] [expr {$notch_x + 10.0}] 4.6

# ------------------------------------------------------------------------------
# Baseband, on the left edge
# ------------------------------------------------------------------------------

place_pin_row [concat bb_clk bb_valid [bus bb_i 16] [bus bb_q 16]] vertical 0.5 1200.0 -4.08

# ------------------------------------------------------------------------------
# Ring, on the top edge at its left end
# ------------------------------------------------------------------------------

set ring_pins [concat ring_clk ring_rst_n ring_in_start [bus ring_in_data 16] ring_out_start [bus ring_out_data 16]]
place_pin_row $ring_pins horizontal [expr {$outline_height - 0.5}] 30.0 4.6

# ------------------------------------------------------------------------------
# Reset and scan, on the top edge above the inner corner
# ------------------------------------------------------------------------------

set test_pins [concat [bus scan_in 9] scan_en scan_mode scan_clk dsp_rst_n [bus scan_out 9]]
place_pin_row $test_pins horizontal [expr {$outline_height - 0.5}] [expr {$notch_x - 200.0}] 9.2
