# ECO on the routed top: clock nets whose routed load slew is over the limit
#
# The tree stage judges clock slew on the placement estimate, which reads
# low. On signoff-run-6 two level-4 nets of the core_clk tree, each a
# BUFx16f SLVT driving 14 leaf buffers over about 25 um, came out of routing
# at 60.1 to 62.3 ps (sign-off's extraction, limit 60 ps), with the driver
# already the fastest twin and the load leaves' slower twins good for under
# 2 ps. Here each such net gets a second driver of the same cell, fed from the
# same net as the first. The loads fall into two groups by location, and the
# second driver takes the group whose centre lies farther from the first and
# sits at that centre. No stage is added, so the leaves keep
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
# route, so the fix belongs in the tree stage. Run it with
# make run RUN_SCRIPT=flow/top/eco_clock.tcl on a copy of the ORFS folders.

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
set clock_slew_target 57.0

proc clock_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
    }
  }
  return $worst
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets over the target, driven by a buffer with at least four loads
set slow {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [$net getITermCount] < 5 } {
    continue
  }
  set slew [clock_load_slew $net]
  if { $slew > $clock_slew_target } {
    lappend slow [list $net $slew]
    utl::info FLW 943 [format "clock net %s: load slew %.1f ps, driver %s (%s)" [$net getName] $slew \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
  }
}
utl::info FLW 944 "clock slew ECO: [llength $slow] nets over $clock_slew_target ps"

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

  set count 0
  set touched {}
  foreach item $slow {
    lassign $item net slew
    set driver [net_driver $net]
    set first [$driver getInst]
    set upstream [[$first findITerm A] getNet]
    set origin [inst_center $first]
    # The loads fall into two groups by location (two-means, from the two
    # loads farthest apart); the group whose centre lies farther from the
    # first driver goes to the second
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list $iterm [inst_center [$iterm getInst]]]
      }
    }
    set best -1
    foreach a $loads {
      foreach b $loads {
        set d [distance [lindex $a 1] [lindex $b 1]]
        if { $d > $best } {
          set best $d
          set centers [list [lindex $a 1] [lindex $b 1]]
        }
      }
    }
    for { set round 0 } { $round < 20 } { incr round } {
      set groups {{} {}}
      foreach load $loads {
        set side [expr { [distance [lindex $load 1] [lindex $centers 0]] <= [distance [lindex $load 1] [lindex $centers 1]] ? 0 : 1 }]
        lset groups $side [concat [lindex $groups $side] [list $load]]
      }
      set next {}
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1 0]
          incr sum_y [lindex $load 1 1]
        }
        set size [expr { max(1, [llength $group]) }]
        lappend next [list [expr { $sum_x / $size }] [expr { $sum_y / $size }]]
      }
      set centers $next
    }
    set side [expr { [distance $origin [lindex $centers 0]] > [distance $origin [lindex $centers 1]] ? 0 : 1 }]
    set far [lindex $groups $side]
    lassign [lindex $centers $side] x y
    set name "clock_split_[incr count]"
    set second [odb::dbInst_create $block [$first getMaster] $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    [$second findITerm A] connect $upstream
    [$second findITerm Y] connect $new_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    $second setLocation $x $y
    $second setPlacementStatus PLACED
    lappend touched $net $new_net $upstream
    utl::info FLW 945 [format "%s: %s takes %d of %d loads at (%.1f, %.1f) um" [$net getName] $name \
      [llength $far] [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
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
set worst 0.0
set where ""
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL" } {
    set slew [clock_load_slew $net]
    if { $slew > $worst } {
      set worst $slew
      set where [$net getName]
    }
  }
}
utl::info FLW 947 [format "clock slew ECO: worst clock load slew %.1f ps on %s" $worst $where]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill_clock.odb
