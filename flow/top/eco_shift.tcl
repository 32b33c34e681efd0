# ECO on the routed top in scan shift: the last hold misses by Vt
#
# The functional pass before this one times the functional clocks, for which
# the AHB-to-core paths are crossings. In shift test_clk clocks the hclk and
# core_clk registers alike, and those paths then have hold to meet against the
# hclk leg's balance, which the tree stage set on placement parasitics
# (signoff-run-2 missed it by 1.5 ps at FF). Swaps here are kept to the AHB
# slave, whose registers run at hclk's 4 ns in function, so that no functional
# core_clk path, which this session doesn't see, gets slower.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/frlt_top.shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PROJECT_ROOT)/flow/top/eco_vt.tcl
set ::eco_cells u_ahb/*
report_worst "shift, before Vt repair"
fix_paths min -1 max $::eco_margin(min)
report_worst "shift, after Vt repair"
utl::info FLW 986 "shift Vt repair: [dict get $::vt_swaps hold] cells slower for hold"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
