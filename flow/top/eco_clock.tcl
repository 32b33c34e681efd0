# ECO on the routed top: clock nets whose routed load slew is over the limit
#
# The tree stage judges clock slew on the placement estimate, which reads
# low. On signoff-run-6 two level-4 nets of the core_clk tree, each a
# BUFx16f SLVT driving 14 leaf buffers over about 25 um, came out of routing
# at 60.1 to 62.3 ps (sign-off's extraction, limit 60 ps), with the driver
# already the fastest twin and the load leaves' slower twins good for under
# 2 ps. Here each such net gets a second driver (flow/top/clock_split.tcl).
# No stage is added, so the leaves keep
# their place in the tree. Only the new cells move; the touched nets are
# routed again, incrementally, and the ECO's Vt passes then read this stage's
# own extraction.
#
# The routed database stays as the final stage left it, so that the ECO starts
# from it again whenever this script changes.
#
# Not part of the make flow. A trial on signoff-run-6's routed top (split 3
# nets, 5 to 7 loads each to the new drivers) ran in a copy of the build on 8
# threads: the router took every net again, 2,758 markers after its first
# pass (42 min, mostly M1 and M2 spacing), and had reached 30% of its second
# pass 15 minutes later, when it was stopped. A stage this long is a new
# route, so the split moved to the global-route stage (flow/top/grt_hook.tcl),
# ahead of detailed routing. The split itself now lives in
# flow/top/clock_split.tcl, which both scripts source; this script has not run
# in that form. Run it with make run RUN_SCRIPT=flow/top/eco_clock.tcl on a
# copy of the ORFS folders.

source $::env(SCRIPTS_DIR)/load.tcl

set routed $::env(RESULTS_DIR)/6_1_fill_routed.odb
if { ![file exists $routed] } {
  file copy $::env(RESULTS_DIR)/6_1_fill.odb $routed
}
load_design 6_1_fill_routed.odb 6_1_fill.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
# The flow's extraction read these nets within 1 ps of sign-off's, or above
source $::env(PROJECT_ROOT)/flow/top/clock_split.tcl
set slow [::clock_split::slow_nets 57.0]
utl::info FLW 944 "clock slew ECO: [llength $slow] nets over 57 ps"

if { [llength $slow] } {
  source $::env(PROJECT_ROOT)/flow/top/fastroute.tcl
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  lassign [::clock_split::split $slow] split_insts touched
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_clock_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  if { ![design_is_routed] } {
    utl::error FLW 946 "clock slew ECO: the design has unrouted nets"
  }
}

# This stage's own extraction, which the ECO's later passes read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill_clock.spef
}
lassign [::clock_split::worst] worst where
utl::info FLW 947 [format "clock slew ECO: worst clock load slew %.1f ps on %s" $worst $where]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill_clock.odb
