# frlt_lane, scan shift mode

source [file join [file dirname [info script]] frlt_common.sdc]

# Test clocks
# The top's clock muxes put test_clk on both clock pins of the partition. Each pin gets a clock of
# its own here, with the same waveform, so that the skew between the pins can be stated.
create_clock -name test_clk -period 5000 [get_ports core_clk]
create_clock -name test_rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks {test_clk test_rclk}]
set_clock_uncertainty -hold 8 [get_clocks {test_clk test_rclk}]
# The top delivers test_clk to rclk and core_clk within 110 ps of each other at every corner, late
# arrival at one pin against early arrival at the other with the 5% derates (specification, section
# Clock trees), so paths between the two pins' trees carry that skew on top of their own uncertainty.
set pin_skew 110
foreach {launch capture} {test_clk test_rclk test_rclk test_clk} {
    set_clock_uncertainty -setup [expr {150 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode bypasses the reset synchronizers to the pin, so the tester controls reset.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Ports on the rclk tree
# Chain 0 and the lane word count from the rclk pin's own clock, so that the pin skew applies only
# between the two trees.
set rclk_arrival [at_mean_arrival test_rclk]
set rclk_inputs [get_ports {rx_data* scan_in[0]}]
set rclk_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$rclk_arrival -max 2000 $rclk_inputs
set_input_delay {*}$rclk_arrival -min 0 $rclk_inputs
set_output_delay {*}$rclk_arrival -max 2000 $rclk_outputs
set_output_delay {*}$rclk_arrival -min 0 $rclk_outputs

# Ports on the core_clk tree
set test_arrival [at_mean_arrival test_clk]
set core_inputs [lmap port [all_inputs -no_clocks] {
    expr {[lsearch -exact $rclk_inputs $port] < 0 ? $port : [continue]}
}]
set core_outputs [lmap port [all_outputs] {
    expr {[lsearch -exact $rclk_outputs $port] < 0 ? $port : [continue]}
}]
set_input_delay {*}$test_arrival -max 2000 $core_inputs
set_input_delay {*}$test_arrival -min 0 $core_inputs
set_output_delay {*}$test_arrival -max 2000 $core_outputs
set_output_delay {*}$test_arrival -min 0 $core_outputs
