# ==============================================================================
# polarity_check.tcl : inverter count of a built dsp_clk tree
# ==============================================================================

read_db $::env(MONDEGO_DATABASE)
source $::env(MONDEGO_FLOW)/polarity.tcl
set block [ord::get_db_block]
set root  [[$block findInst u_test_mux/u_combine] findITerm Y]

# The bad case takes one leaf inverter out of its path, so that its
# registers hang below an odd count
if {[info exists ::env(MONDEGO_POLARITY_BAD)]} {
    foreach inst [$block getInsts] {
        if {![regexp {_leaf_\d+_buffer$} [$inst getName]] || ![regexp {__clkinv_} [[$inst getMaster] getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [polarity_driven_net $inst]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        puts "bypassed [$inst getName]"
        break
    }
}
check_polarity $root
