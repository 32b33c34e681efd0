# Top hook after the clock tree

source $::env(TOP_FLOW)/cts_sram_attach.tcl

# Port budgets against the built tree
# The SDC places the port delays at the registers' mean clock arrival once
# ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(TOP_SDC_ENTRY)
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]
estimate_parasitics -placement

# Internal clock latency of the partition, the mean of its view's shortest
# and longest clock tree paths
proc lane_latency { corner } {
  set path [dict get [list slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)] $corner]
  set text [read [set stream [open $path]]]
  close $stream
  set start [string first {pin("core_clk")} $text]
  set body [string range $text $start [expr { $start + 2000 }]]
  foreach type {min max} {
    if { ![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" \
        $body -> $type] } {
      utl::error FLW 990 "no ${type}_clock_tree_path on core_clk in $path"
    }
  }
  return [expr { ($min + $max) / 2 }]
}

# Mean core_clk arrival at one partition's registers: the arrival on its pin
# plus the internal latency
proc lane_arrival { pin corner } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { [dict get $found core_clk $corner] * 1e12 + [lane_latency $corner] }]
}

proc report_insertion { label } {
  foreach corner {slow fast} {
    set top [mean_clock_arrival core_clk $corner]
    set line [format "%s: mean core_clk arrival at %s, top registers %.1f ps, partition registers" $label $corner $top]
    foreach pin [get_pins u_lane*/core_clk] {
      append line [format " %.1f" [lane_arrival $pin $corner]]
    }
    utl::info FLW 991 "$line ps"
  }
}
report_insertion "tree as built"
set block [ord::get_db_block]

# Tree slew
# Some branch drivers reach loads 40 to 90 um away, and legalization moves
# others off their branch point, which gives more than 60 ps at SS. The
# placement estimate here reads low: with a repeater threshold of 60 ps no
# repeater was placed, yet after global routing one register clock pin had
# 66.8 ps at SS and 62.2 ps at TT. So every driver with a load over 45 ps
# first becomes BUFx16f, and where a load is still over 50 ps, the loads more
# than 25 um from the driver get one repeater,
# halfway between the driver and their centroid. One round only, since a
# repeater on a repeater adds a stage that the rest of the tree lacks.
proc clock_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
    }
  }
  return $worst
}

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc slow_clock_nets { limit } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && [clock_net_driver $net] ne "NULL" && [clock_net_slew $net] > $limit } {
      lappend found $net
    }
  }
  return $found
}

set upsized 0
foreach net [slow_clock_nets 45.0] {
  set driver [clock_net_driver $net]
  if { [[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L" } {
    replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
    incr upsized
  }
}
estimate_parasitics -placement

set reach [ord::microns_to_dbu 25.0]
set repeaters 0
foreach net [slow_clock_nets 50.0] {
  set driver [clock_net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      lappend far [get_pins [$iterm getName /]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { ![llength $far] } {
    continue
  }
  set x [expr { ($driver_x + $sum_x / [llength $far]) / 2 }]
  set y [expr { ($driver_y + $sum_y / [llength $far]) / 2 }]
  insert_buffer -load_pins $far -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
  [[sta::sta_to_db_pin [lindex $far 0]] getNet] setSigType CLOCK
  incr repeaters
}

# Far loads
# The estimate still reads low on a single long edge: on top-route-6 a leaf
# buffer stood 65 um from the repeater that drove it, below its registers in
# the south strip, and came out of routing with 69.2 ps of slew at TT. So
# every clock cell that stands more than 48 um from its net's driver gets a
# repeater of its own halfway, whatever the estimate says. Macros and
# partitions are left out, since their clock pins are not at their origin.
set far_reach [ord::microns_to_dbu 48.0]
set far_loads {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [clock_net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_reach } {
      lappend far_loads [list [$iterm getName /] [expr { ($driver_x + $x) / 2 }] [expr { ($driver_y + $y) / 2 }]]
    }
  }
}
set far_repeaters 0
foreach load $far_loads {
  lassign $load name x y
  set pin [get_pins $name]
  insert_buffer -load_pins $pin -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_far_repeater_$far_repeaters -net_name clock_far_repeater_net_$far_repeaters
  [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
  incr far_repeaters
}

detailed_placement
estimate_parasitics -placement
utl::info FLW 992 "tree slew: $upsized drivers upsized, $repeaters repeaters, $far_repeaters repeaters on far loads"
report_insertion "slew repaired"

# Partition balance
# The tree builder clocks the partitions' pins up to 40 ps too early for
# their internal latency. Each pin gets delay buffers of its own until its
# registers' mean arrival at SS is within 10 ps of the top's.
foreach pin [get_pins u_lane*/core_clk] {
  set lane [lindex [split [get_full_name $pin] /] 0]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { [$box yMax] + [ord::microns_to_dbu 1.0] }]]]
  for { set step 0 } { $step < 6 } { incr step } {
    set gap [expr { [mean_clock_arrival core_clk slow] - [lane_arrival $pin slow] }]
    if { $gap < 10 } {
      break
    }
    set cell [expr { $gap > 30 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
    insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
      -buffer_name ${lane}_clock_delay_$step -net_name ${lane}_core_clk_$step
    [$iterm getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
}
report_insertion "partitions balanced"

# Timing repair
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_insertion "after repair"

# Supplies of the new cells
global_connect
