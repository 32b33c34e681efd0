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

# Timing repair can leave a high-fanout net over the slew limit on the routed estimate, so design
# repair runs once more on it.
repair_design -slew_margin 35 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose
full_global_route congestion_post_repair_slew.rpt

# Clock nets over the slew limit
# The tree stage judges clock slew on the placement estimate, which read 0.48
# to 1.3 times the routed slew of signoff-run-6's clock nets over 40 ps. This
# stage's estimate read 0.82 to 1.03 times it (median 0.94), and that run's two
# nets over 60 ps after routing (62.3 and 61.0 ps in sign-off's extraction)
# read 66.4 and 59.4 ps here. So every buffer-driven clock net over 50 ps here
# (60 ps at the lowest ratio read) gets a second driver
# (flow/top/clock_split.tcl) before detailed routing. Only the new cells move,
# and the whole design is routed globally again. The split follows timing
# repair: its cells are made in the database directly, and the parasitic
# estimator then refuses any later repair command (EST-0104). The ECO stage's
# Vt repair on the routed top takes what the new arrivals cost.
source $::env(TOP_FLOW)/clock_split.tcl
# A second driver loads the net that feeds the first, which can then go over
# in turn (in a trial, a repeater net from 43.1 to 63.2 ps), so the split
# repeats, up to six rounds, each followed by a full global route.
for { set round 1 } { $round <= 6 } { incr round } {
  set slow_clock_nets [::clock_split::slow_nets 50.0]
  utl::info FLW 952 "clock slew, round $round: [llength $slow_clock_nets] clock nets over 50 ps after global routing"
  if { ![llength $slow_clock_nets] } {
    break
  }
  lassign [::clock_split::split $slow_clock_nets] split_insts split_nets
  global_connect
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $split_insts } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  full_global_route congestion_post_clock_split_$round.rpt
}
lassign [::clock_split::worst] worst_clock_slew worst_clock_net
utl::info FLW 953 [format "worst estimated clock slew after global routing: %.1f ps on %s" \
  $worst_clock_slew $worst_clock_net]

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
