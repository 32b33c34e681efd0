# Top hook after placement buffering

# test_mode reaches the six clock muxes, the reset synchronizer and the four
# partitions from the west edge. Repair skips a net under case analysis, so
# the constant is lifted while the net is buffered.
# Wires over 100 um get repeaters: the scan outputs cross up to 300 um to the
# west edge, and after global routing such a wire alone took 389 ps at SS
# (scan_out[15] missed setup by 22.5 ps) with 1.17 ns of slew at the port.
# The slew margin is 35%, not the stock step's 20%: on signoff-run-5 the
# routed slew of the worst nets read about 1.3 times the global-route
# estimate (a register-file fanout of 74 loads, 271 ps estimated and 355 ps
# routed at FF, against Liberty's 320 ps).
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# Setup repair on ideal clocks before legalization, as in the partition.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Supplies of the new buffers
global_connect
