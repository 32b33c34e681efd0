# Scan shift: the test clock's tree to the clock muxes, its balance, then hold repair
#
# In shift, test_clk reaches every clock root through a clock mux. Design
# repair had buffered the wire from the west pin to the six muxes as a signal
# net, which left 112 ps of slew at SS. Here that wire becomes a tree of its
# own, and each mux's test leg gets the delay that lines its registers up with
# the core tree. The functional legs of the muxes are left alone.
#
# Two balances hold in shift. Each partition's rclk pin must be within 110 ps of
# its core_clk pin, late against early with the derates (the partition's shift
# constraints state that skew), and
# the hclk registers within 15 ps of the core registers' mean at SS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/frlt_top.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Old distribution
# The port's input buffer stays as the root's driver. Every buffer behind it
# goes, and the mux pins move onto its output net.
set port_net [$block findNet test_clk]
set input_buffer [[lindex [$port_net getITerms] 0] getInst]
if { [llength [$port_net getITerms]] != 1 || ![is_buffer $input_buffer] } {
  utl::error FLW 970 "test_clk should drive one input buffer"
}
set root_net [[$input_buffer getFirstOutput] getNet]
set old_buffers {}
set mux_pins {}
set queue [list $root_net]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend old_buffers $inst
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif { [regexp {^(u_core_mux|u_hclk_mux|u_rclk_mux[0-3])/} [$inst getName] -> mux] } {
      dict set mux_pins $mux $iterm
    } else {
      utl::error FLW 971 "test_clk reaches [$iterm getName /] outside the clock muxes"
    }
  }
}
if { [dict size $mux_pins] != 6 } {
  utl::error FLW 972 "test_clk reaches [dict size $mux_pins] clock muxes, not 6"
}
dict for {mux iterm} $mux_pins {
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 973 "test_clk: removed [llength $old_buffers] repair buffers"

# Test gates beside their output gates
# The tree builder moves a mux's output gate toward the registers (the core
# mux's by 51 um on one build) and leaves its test gate at the pin, so that
# on signoff-run-5 the wire between them carried 66.8 ps of slew at SS in
# shift. Each test gate moves onto its output gate, before the test tree is
# laid out to it; detailed placement makes the move legal.
dict for {mux iterm} $mux_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach sink [[[$gate getFirstOutput] getNet] getITerms] {
    if { [$sink isInputSignal] } {
      lappend sinks $sink
    }
  }
  if { [llength $sinks] != 1 || ![string match "$mux/*" [[[lindex $sinks 0] getInst] getName]] } {
    utl::error FLW 965 "[$gate getName] should feed one gate of $mux"
  }
  set output_gate [[lindex $sinks 0] getInst]
  lassign [center $gate] from_x from_y
  lassign [$output_gate getLocation] x y
  $gate setLocation $x $y
  lassign [center $gate] to_x to_y
  utl::info FLW 966 [format "%s: test gate moved %.1f um to its output gate %s" $mux \
    [ord::dbu_to_microns [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]] [$output_gate getName]]
}
estimate_parasitics -placement

# Tree layout
# Two branches run along the south strip under the partitions, one for each
# pair of rclk muxes, and a third along the row above the partitions to the
# core mux. The east pair's branch drops to the strip through the channel
# between its partitions, where the midpoint of the pair's muxes lies.
set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set root [list [expr { [$pin_box xMax] + 2 * $dbu }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
set rclk_x {}
foreach mux {u_rclk_mux0 u_rclk_mux1 u_rclk_mux2 u_rclk_mux3} {
  lappend rclk_x [list $mux [lindex [center [[dict get $mux_pins $mux] getInst]] 0]]
}
set rclk_order [lmap item [lsort -integer -index 1 $rclk_x] { lindex $item 0 }]
set strip_y 0
foreach mux $rclk_order {
  incr strip_y [lindex [center [[dict get $mux_pins $mux] getInst]] 1]
}
set strip_y [expr { $strip_y / 4 }]
set north_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set north_y [expr { max($north_y, [[$inst getBBox] yMax]) }]
  }
}
set north_y [expr { $north_y + 2 * $dbu }]
proc midpoint { first second } {
  set a [lindex [center [[dict get $::mux_pins $first] getInst]] 0]
  set b [lindex [center [[dict get $::mux_pins $second] getInst]] 0]
  return [expr { ($a + $b) / 2 }]
}
set west_x [midpoint {*}[lrange $rclk_order 0 1]]
set east_x [midpoint {*}[lrange $rclk_order 2 3]]
set core_x [lindex [center [[dict get $mux_pins u_core_mux] getInst]] 0]

# node: {name location children}; a child is a node or a mux name
set tree [list root $root [list \
  u_hclk_mux \
  [list west [list $west_x $strip_y] [lrange $rclk_order 0 1]] \
  [list north [list $core_x $north_y] [list \
    u_core_mux \
    [list north_east [list $east_x $north_y] [list \
      [list east [list $east_x $strip_y] [lrange $rclk_order 2 3]]]]]]]]

# Tree build
# Bottom up, on the root net: each buffer takes its children's input pins as
# loads. An edge longer than 40 um gets repeaters, evenly spaced on its path,
# which runs upright first and then across.
set ::tree_count 0
set ::tree_insts {}
set ::repeater_reach [expr { 40 * $dbu }]

proc add_buffer { loads location cell name } {
  set pins [lmap iterm $loads { get_pins [$iterm getName /] }]
  lassign $location x y
  set result [insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $result]
  [[$inst getFirstOutput] getNet] setSigType CLOCK
  lappend ::tree_insts $inst
  return [$inst findITerm A]
}

proc path_point { from to fraction } {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr { abs($y1 - $y0) }]
  set across [expr { abs($x1 - $x0) }]
  set step [expr { $fraction * ($upright + $across) }]
  if { $step <= $upright } {
    return [list $x0 [expr { $y0 + ($y1 > $y0 ? 1 : -1) * round($step) }]]
  }
  return [list [expr { $x0 + ($x1 > $x0 ? 1 : -1) * round($step - $upright) }] $y1]
}

proc add_edge { load from to } {
  set length [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  set count [expr { int(ceil(double($length) / $::repeater_reach)) - 1 }]
  for { set step $count } { $step >= 1 } { incr step -1 } {
    set load [add_buffer [list $load] [path_point $from $to [expr { double($step) / ($count + 1) }]] \
      BUFx16f_ASAP7_75t_L test_clk_tree_[incr ::tree_count]]
  }
  return $load
}

proc build { node } {
  if { [llength $node] == 1 } {
    set iterm [dict get $::mux_pins $node]
    set location [center [$iterm getInst]]
    set leg [add_buffer [list $iterm] $location BUFx4_ASAP7_75t_L test_clk_leg_[string range $node 2 end]]
    return [list $leg $location]
  }
  lassign $node name location children
  set loads {}
  foreach child $children {
    lassign [build $child] load child_location
    lappend loads [add_edge $load $location $child_location]
  }
  return [list [add_buffer $loads $location BUFx16f_ASAP7_75t_L test_clk_$name] $location]
}

lassign [build $tree] root_load
if { [llength [$root_net getITerms]] != 2 } {
  utl::error FLW 974 "test_clk root net has loads left over from the old distribution"
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 975 "test_clk tree: [llength $::tree_insts] buffers"

# Tree slew
# Checked at the load pins of every tree net, by query, at the slowest corner
# that the session holds.
proc tree_slew { label } {
  set worst 0.0
  set where ""
  foreach inst $::tree_insts {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if { $slew > $worst } {
          set worst $slew
          set where [$iterm getName /]
        }
      }
    }
  }
  utl::info FLW 976 [format "test_clk tree slew %s: %.1f ps at %s" $label $worst $where]
  return $worst
}
foreach inst $::tree_insts {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
    }
  }
  if { $worst > 40.0 && [[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_L" } {
    replace_cell [$inst getName] BUFx16f_ASAP7_75t_L
  }
}
estimate_parasitics -placement
tree_slew "as built"

# Leg delays
# The partition's pins are balanced at SS, since every corner scales the core
# tree and the leg's buffers alike. Steps of BUFx4 while the gap is large, then
# BUFx2, all placed at the mux.
proc arrival { pin corner } {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr { [dict get $found test_clk $corner] * 1e12 }]
}

proc add_delay { mux step gap } {
  set iterm [dict get $::mux_pins $mux]
  set cell [expr { $gap > 40 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
  add_buffer [list $iterm] [center [$iterm getInst]] $cell test_clk_delay_[string range $mux 2 end]_$step
  estimate_parasitics -placement
}

proc report_pins { label } {
  foreach corner {slow fast} {
    set line [format "%s, test_clk at %s, rclk pin less core_clk pin:" $label $corner]
    foreach lane {0 1 2 3} {
      append line [format " lane%d %.1f" $lane \
        [expr { [arrival u_lane$lane/rclk $corner] - [arrival u_lane$lane/core_clk $corner] }]]
    }
    utl::info FLW 977 "$line ps"
  }
}

report_pins "tree as built"
foreach lane {0 1 2 3} {
  for { set step 0 } { $step < 40 } { incr step } {
    set gap [expr { [arrival u_lane$lane/core_clk slow] - [arrival u_lane$lane/rclk slow] }]
    if { $gap < 8 } {
      break
    }
    add_delay u_rclk_mux$lane $step $gap
  }
}
report_pins "legs balanced"

# Register clock pins below a net, through buffers, inverters and clock gates
proc sinks_below { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB|ICG)} $master] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend sinks [$iterm getName /]
      }
    }
  }
  return $sinks
}

# The net that a clock mux drives out of its own hierarchy
proc mux_output { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "$prefix/*" [$inst getName]] } {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match "$prefix/*" [[$iterm getInst] getName]] } {
        return $net
      }
    }
  }
  utl::error FLW 995 "no output net of $prefix"
}

# Mean shift-mode arrival, in ps, over a list of clock pins
proc mean_arrival { pins corner } {
  lassign [::clock_arrival::measure test_clk] - arrivals -
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    if { [dict exists $arrivals $pin $corner] } {
      set sum [expr { $sum + [dict get $arrivals $pin $corner] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 996 "no test_clk arrival at the registers"
  }
  return [expr { $sum / $count * 1e12 }]
}

# hclk leg
# The hclk tree is short (about 95 ps at SS, 88 registers) against about
# 575 ps from test_clk to the core registers, so its leg carries the
# difference.
set core_pins [sinks_below [mux_output u_core_mux]]
set hclk_pins [sinks_below [mux_output u_hclk_mux]]
utl::info FLW 997 "shift balance: [llength $core_pins] core_clk and [llength $hclk_pins] hclk registers"
for { set step 0 } { $step < 60 } { incr step } {
  set gap [expr { [mean_arrival $core_pins slow] - [mean_arrival $hclk_pins slow] }]
  utl::info FLW 998 [format "hclk leg step %d: core_clk registers %.1f ps after hclk registers at SS" $step $gap]
  if { $gap < 15 } {
    break
  }
  add_delay u_hclk_mux $step $gap
}
utl::info FLW 999 [format "hclk leg: core_clk registers %.1f ps after hclk registers at FF" \
  [expr { [mean_arrival $core_pins fast] - [mean_arrival $hclk_pins fast] }]]

detailed_placement
estimate_parasitics -placement
report_pins "placed"
tree_slew "placed"

# The figure that the partition's shift constraints state (110 ps): the late
# arrival at one pin less the early arrival at the other, with the derates,
# at each corner, both ways
proc pin_time { pin corner side } {
  sta::worst_slack_cmd $side
  set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
  return [expr { [dict get $found [list test_clk $corner rise]] * 1e12 }]
}
foreach corner {slow fast} {
  set line [format "placed, test_clk at %s, late less early, core_clk pin over rclk pin / rclk pin over core_clk pin:" $corner]
  foreach lane {0 1 2 3} {
    set rclk u_lane$lane/rclk
    set core u_lane$lane/core_clk
    append line [format " lane%d %.1f / %.1f" $lane \
      [expr { [pin_time $core $corner max] - [pin_time $rclk $corner min] }] \
      [expr { [pin_time $rclk $corner max] - [pin_time $core $corner min] }]]
  }
  utl::info FLW 978 "$line ps"
}

# The tree is a clock in shift only, so the functional repairs that follow
# would see its nets as plain wires and buffer them again. Its cells get their
# supplies first, because global_connect skips cells marked do-not-touch.
global_connect
foreach inst $::tree_insts {
  $inst setDoNotTouch 1
  [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
$root_net setDoNotTouch 1
$root_net setSigType CLOCK
estimate_parasitics -placement

# Hold repair in shift
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
