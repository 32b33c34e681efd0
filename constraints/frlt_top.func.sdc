# frlt_top, functional mode

source [file join [file dirname [info script]] frlt_common.sdc]

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rclk$lane -period 1500 [get_ports rclk$lane]
    set_clock_uncertainty -setup 45 [get_clocks rclk$lane]
}
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SRAM
# fakeregfile_128x64 has only a typical view, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode
# Functional mode selects the functional clock at every clock mux and runs the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::frlt_scan_en_free] || !$::frlt_scan_en_free} {
    # Functional mode holds every scan flop and clock gate on its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# Lane words
# Timed against each lane's rclk at the top pin, as the PHY gives them.
foreach lane {0 1 2 3} {
    set_input_delay -clock rclk$lane -max 600 [get_ports lane${lane}_data*]
    set_input_delay -clock rclk$lane -min 50 [get_ports lane${lane}_data*]
}

# Capture and trigger
set core_arrival [at_mean_arrival core_clk]
set capture [get_ports {cap_valid cap_sop cap_eop cap_err cap_data*}]
set trigger [get_ports {trig_pulse trig_code*}]
set_output_delay {*}$core_arrival -max 490 $capture
set_output_delay {*}$core_arrival -min 0 $capture
set_output_delay {*}$core_arrival -max 445 $trigger
set_output_delay {*}$core_arrival -min 0 $trigger

# AHB-Lite
set hclk_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$hclk_arrival -max 1800 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs
set_output_delay {*}$hclk_arrival -max 1800 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# Scan and test ports
# Chain 4N is stitched on rclkN, chains 4N+1 to 4N+3 and the top's own chains 16 to 18 on
# core_clk, and chain 19 on hclk, each at 40% of its clock's period.
foreach lane {0 1 2 3} {
    set chain [expr {4 * $lane}]
    set rclk_arrival [at_mean_arrival rclk$lane]
    set_input_delay {*}$rclk_arrival -max 600 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$rclk_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$rclk_arrival -max 600 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$rclk_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
set core_scan_inputs [get_ports {test_mode scan_en}]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 16 && $chain % 4 == 0} continue
    if {$chain == 19} continue
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 355.6 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 355.6 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$hclk_arrival -max 1600 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_arrival -max 1600 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[19]}]

# Resets
set core_reset_first [frlt_data_pins [frlt_registers *u_core_reset.sync_stage1*]]
# core_rst_n is asynchronous. Its arrival at the core_clk edge only gives the bound a start,
# and one core period to the first synchronizer stage keeps it inside the cycle that the
# 64-cycle minimum reset length assumes.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
# The first stage samples an asynchronous pin, so no hold relation exists.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
foreach lane {0 1 2 3} {
    set lane_reset_pin [get_pins u_lane$lane/rclk_rst_n]
    set_input_delay 0 -clock rclk$lane [get_ports lane${lane}_rst_n]
    # laneN_rst_n is asynchronous and goes straight to the partition, whose synchronizers allow
    # one rclk period from its pin. The top's wire gets one rclk period as well.
    set_max_delay 1500 -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to $lane_reset_pin
    # No hold relation for an asynchronous pin.
    set_false_path -hold -from [get_ports lane${lane}_rst_n] -to $lane_reset_pin
}

# AHB handshake
set request_first [frlt_data_pins [frlt_registers *u_regs.u_req_sync.sync_stage1*]]
set acknowledge_first [frlt_data_pins [frlt_registers *u_ahb.u_ack_sync.sync_stage1*]]
# The request toggle enters core_clk through a synchronizer. It changes once per transfer and
# holds until acknowledged, so one core period bounds it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to $request_first
# hclk and core_clk are asynchronous, so the toggle has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to $request_first
# The acknowledge toggle enters hclk through a synchronizer, bounded to one hclk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first

# AHB hold registers
set held_request [frlt_registers *u_ahb.req_address* *u_ahb.req_write* *u_ahb.req_wdata*]
set held_response [frlt_registers *u_regs.resp_rdata* *u_regs.resp_error*]
# Address, direction and write data are held in hclk from before the request toggles until the
# acknowledge returns, and core_clk takes them two cycles after the toggle is synchronized.
# One core period bounds them.
set_max_delay 888.9 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
# Held words have no hold relation to the reading clock.
set_false_path -hold -from $held_request -to [get_clocks core_clk]
# Read data and the error flag are held in core_clk from before the acknowledge toggles until
# the next request, and hclk takes them after the toggle is synchronized. One hclk period
# bounds them.
set_max_delay 4000 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
# Held words have no hold relation to the reading clock.
set_false_path -hold -from $held_response -to [get_clocks hclk]

# AHB reset pair
set hclk_reset_first [frlt_data_pins [frlt_registers *u_regs.u_hresetn_sync.sync_stage1*]]
set core_reset_first_hclk [frlt_data_pins [frlt_registers *u_ahb.u_core_reset_sync.sync_stage1*]]
# hresetn enters core_clk through a synchronizer so that the toggle pair is reset as one unit.
# It is held for at least 16 hclk cycles. The bound is its AHB input budget of 1800 ps plus one
# core period inside the block.
set_max_delay 2688.9 -ignore_clock_latency -from [get_ports hresetn] -to $hclk_reset_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_ports hresetn] -to $hclk_reset_first
# The core reset enters hclk through a synchronizer. The slave must see it no later than the
# acknowledge clear, which the core launches one core cycle (888.9 ps) after it, or a read that
# is open at the reset ends OKAY with stale data. A 400 ps bound keeps the reset ahead of the
# clear by at least 488.9 ps less the core_clk and hclk skews, whatever the acknowledge path.
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_first_hclk
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_first_hclk
