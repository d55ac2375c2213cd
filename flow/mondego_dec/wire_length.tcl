# ==============================================================================
# wire_length.tcl : long nets buffered before legalisation
# ==============================================================================

# No net runs longer than 400 um unbuffered, the span above which the ECO
# round also splits a net. A longer net collects enough antenna diodes in
# routing to pass the slew limit (1.5 ns at ss) within a few tens of ps.
repair_design -max_wire_length 400
