# ECO on the routed partition: the last functional setup misses by Vt
#
# The shift hold repair of the tree step leaves scan_en free, so it also
# delays functional D paths that are timed in shift. Where it put a chain of
# hold buffers behind a mux that a functional path shares, setup can miss at
# SS (the elastic buffer's read path in signoff-run-5's first partition).
# Here the cells of each setup miss get faster twins, which have the same
# footprint, so no wire moves. Sign-off judges shift hold afterwards.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed database stays as the final stage left it, so that the ECO
# starts from it again whenever this script changes.
set routed $::env(RESULTS_DIR)/6_1_fill_routed.odb
if { ![file exists $routed] } {
  file copy $::env(RESULTS_DIR)/6_1_fill.odb $routed
}
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/frlt_lane.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PROJECT_ROOT)/flow/top/eco_vt.tcl
set ::eco_margin(max) 10

report_worst "before Vt repair"
fix_paths max 1 min $::eco_margin(max)
report_worst "after Vt repair"
utl::info FLW 989 "partition Vt repair: [dict get $::vt_swaps setup] cells faster for setup"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
