# Repair on global-route parasitics, each round followed by a full global route
#
# The stock stage routes the repaired nets incrementally, with no rip-up
# iterations. On a clean build of the ten-matcher top the first route needed
# four extra iterations to clear its overflow, and after 724 hold buffers the
# incremental route ended congested (GRT-0116), while a full route of the same
# database cleared again in four. So the stage runs with its incremental
# repair skipped, and the same repairs come here. Its antenna step is skipped
# too: the kit has no antenna rules or diode, and the step's placement check
# would otherwise read the tree stage's placement against this stage's padding.

proc full_global_route { report } {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Design repair holds a 35% slew margin, as after placement: routed slew
# read about 1.3 times this estimate on the worst nets of signoff-run-5.
repair_design -slew_margin 35 -cap_margin 20 -verbose
detailed_placement
full_global_route congestion_post_repair_design.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
full_global_route congestion_post_repair_timing.rpt

write_guides $::env(RESULTS_DIR)/route.guide

# Worst estimated data slew after the last route, for the log
set worst_slew 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if { $slew ne "" && $slew > $worst_slew } {
        set worst_slew $slew
        set worst_pin [$iterm getName /]
      }
    }
  }
}
utl::info FLW 964 [format "worst estimated data slew after global routing: %.1f ps at %s" $worst_slew $worst_pin]
