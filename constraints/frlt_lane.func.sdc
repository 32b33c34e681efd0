# frlt_lane, functional mode

source [file join [file dirname [info script]] frlt_common.sdc]

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rclk -period 1500 [get_ports rclk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks rclk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode runs the reset synchronizers and the scan muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::frlt_scan_en_free] || !$::frlt_scan_en_free} {
    # Functional mode holds every scan flop and clock gate on its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# Lane word
# Timed against rclk at the partition pin, as the top's lane inputs are timed at its pins.
set_input_delay -clock rclk -max 620 [get_ports rx_data*]
set_input_delay -clock rclk -min 30 [get_ports rx_data*]

# Core-side ports
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n cfg_*}]
set core_outputs [get_ports {dec_* fix_* stat_*}]
set_input_delay {*}$core_arrival -max 450 $core_inputs
set_input_delay {*}$core_arrival -min 30 $core_inputs
set_output_delay {*}$core_arrival -max 450 $core_outputs
set_output_delay {*}$core_arrival -min -100 $core_outputs

# Scan and test ports
# Chain 0 is stitched on rclk and chains 1 to 3 on core_clk, at 40% of the period.
set rclk_arrival [at_mean_arrival rclk]
set_input_delay {*}$rclk_arrival -max 600 [get_ports {scan_in[0]}]
set_input_delay {*}$rclk_arrival -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rclk_arrival -max 600 [get_ports {scan_out[0]}]
set_output_delay {*}$rclk_arrival -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_arrival -max 355.6 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 355.6 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs

# Reset pin
# The lane reset pin has two synchronizers, one in rclk and one in core_clk for the read side
# of the elastic buffer.
set lane_reset_first [frlt_data_pins [frlt_registers {*u_rclk_reset.sync_stage1*} {*u_ebuf.u_lane_reset_sync.sync_stage1*}]]
# rclk_rst_n is asynchronous. Its arrival at the rclk edge only gives the bound below a start,
# and one rclk period to each first synchronizer stage keeps it inside the cycle that the
# 32-cycle minimum reset length assumes.
set_input_delay 0 -clock rclk [get_ports rclk_rst_n]
set_max_delay 1500 -ignore_clock_latency -from [get_ports rclk_rst_n] -to $lane_reset_first
# The first stages sample an asynchronous pin, so no hold relation exists.
set_false_path -hold -from [get_ports rclk_rst_n] -to $lane_reset_first

# Elastic buffer pointers
# The bounds start at the launching clock, not at a register name, because synthesis may merge
# the top Gray bit with the top bit of the binary count.
set wr_gray_sync [frlt_data_pins [frlt_registers *u_ebuf.u_wr_gray_sync.sync_stage1*]]
set rd_gray_sync [frlt_data_pins [frlt_registers *u_ebuf.u_rd_gray_sync.sync_stage1*]]
# Write pointer into core_clk. It is Gray coded, so a capture that straddles a step reads the
# old or the new count, and the specification bounds every bit to 500 ps.
set_max_delay 500 -ignore_clock_latency -from [get_clocks rclk] -to $wr_gray_sync
# rclk and core_clk are asynchronous, so the pointer has no hold relation.
set_false_path -hold -from [get_clocks rclk] -to $wr_gray_sync
# Read pointer into rclk, Gray coded and bounded to 500 ps by the specification.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $rd_gray_sync
# core_clk and rclk are asynchronous, so the pointer has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $rd_gray_sync

# Elastic buffer entries
set entries [frlt_registers *u_ebuf.g_entry*entry_reg*]
# Entries are read in core_clk only after the write pointer that covers them has passed two
# synchronizer stages, at least two core cycles after the write. One core period bounds them.
set_max_delay 888.9 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
# The read follows the pointer by two core cycles, so there is no hold relation.
set_false_path -hold -from $entries -to [get_clocks core_clk]

# Core reset hold into rclk
set write_hold_first [frlt_data_pins [frlt_registers *u_ebuf.u_write_hold_sync.sync_stage1*]]
# The write side of the elastic buffer takes the core reset, and the hold after it, through a
# synchronizer. It is a level held from the core reset until rclk has run several cycles, so one
# rclk period bounds it.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to $write_hold_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $write_hold_first

# Hold probe, into rclk and back into core_clk
set probe_first [frlt_data_pins [frlt_registers *u_ebuf.u_probe_sync.sync_stage1*]]
set echo_first [frlt_data_pins [frlt_registers *u_ebuf.u_echo_sync.sync_stage1*]]
# The probe keeps its value until its echo has returned through both synchronizers, at least two
# rclk cycles, so one rclk period bounds it.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to $probe_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $probe_first
# The echo changes at most once an rclk cycle and is a level until the probe moves again, so one
# core period bounds it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rclk] -to $echo_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks rclk] -to $echo_first

# Configuration
set enable_first [frlt_data_pins [frlt_registers *u_enable_sync.sync_stage1*]]
set quasi_static [frlt_registers *cfg_run_length_q* *cfg_miss_limit_q* *cfg_invalid_limit_q* *cfg_seed_q*]
# cfg_enable enters rclk through a synchronizer. It is a level, so one rclk period bounds it.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to $enable_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $enable_first
# cfg_run_length, cfg_miss_limit, cfg_invalid_limit and cfg_seed change only while the lane is
# disabled, so they reach rclk without synchronizers, bounded to one rclk period.
set_max_delay 1500 -ignore_clock_latency -from $quasi_static -to [get_clocks rclk]
# Quasi-static fields have no hold relation to rclk.
set_false_path -hold -from $quasi_static -to [get_clocks rclk]

# Lock status
set lock_first [frlt_data_pins [frlt_registers *u_lock_sync.sync_stage1*]]
# Code and block lock are levels that enter core_clk through synchronizers, bounded to one
# core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rclk] -to $lock_first
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks rclk] -to $lock_first
