# ECO on the routed top: port-register clock arrivals, then the last setup
# and hold misses, by Vt alone
#
# Every ASAP7 cell has RVT, LVT and SLVT twins with one footprint and the
# same pins, so no wire moves here. The final report and the GDS are then
# made again from this database.

source $::env(SCRIPTS_DIR)/load.tcl

# The routed database stays as the final stage left it, so that the ECO
# starts from it again whenever this script changes.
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

set db [ord::get_db]
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/top/eco_vt.tcl

# Port registers
# Sign-off holds every core_clk register on a port path to 5% of the period
# (44.4 ps) from the clock's mean arrival at each corner. The clock cells
# that drive only port registers outside 38 ps of the mean at SS get a
# faster or slower twin, from the leaf up to the nearest cell that also
# clocks other registers, one step a round.
set port_registers {}
foreach port [get_ports {cap_valid cap_sop cap_eop cap_err cap_data* trig_pulse trig_code* scan_out[16] scan_out[17] scan_out[18]}] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if { ![catch { set inst [sta::sta_to_db_inst [$pin instance]] }] && $inst ne "NULL" } {
      dict set port_registers [$inst getName] 1
    }
  }
}

proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_cell { inst } {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# Registers below a clock cell, through buffers and gates
proc subtree_registers { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { ![$other isInputSignal] } {
        continue
      }
      set sink [$other getInst]
      if { [is_clock_cell $sink] } {
        lappend found {*}[subtree_registers $sink]
      } else {
        lappend found [$sink getName]
      }
    }
  }
  return $found
}

proc port_arrivals { } {
  set mean [mean_clock_arrival core_clk slow]
  lassign [::clock_arrival::measure core_clk] - arrivals -
  set offsets {}
  dict for {pin corners} $arrivals {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [dict exists $::port_registers $name] } {
      dict set offsets $name [expr { [dict get $corners slow] * 1e12 - $mean }]
    }
  }
  return $offsets
}

proc register_clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      return $iterm
    }
  }
  return NULL
}

# A clock cell may change when every register below it is a port register
# off the mean in the same direction
proc exclusive { inst offsets sign } {
  foreach name [subtree_registers $inst] {
    if { ![dict exists $offsets $name] || [dict get $offsets $name] * $sign <= 30.0 } {
      return 0
    }
  }
  return 1
}

# Clock tree slew and skew
# The project's clock-tree check holds every clock-tree pin to 60 ps of slew
# at TT and core_clk's registers to 100 ps of skew at SS, on sign-off's
# extraction of the routed wires. The tree stage judges both on the placement
# estimate, which read low: top-route-6 came out of routing with 69.2 ps at
# TT on a leaf buffer's input, 57 um from its driver, and 101.5 ps of skew
# between the earliest top register and the registers behind the latest
# register-file clock gates. Here, on the routed wires, the driver of every
# clock net with a load over 55 ps at SS gets its faster twin, and then, while
# the core_clk registers' arrivals at SS spread over more than 84 ps midway
# between early and late (88 ps late, with the 5% derate), the clock cells
# that drive only registers in the late tail get faster twins and those that
# drive only registers in the early tail slower ones, from the leaf up to the
# nearest cell that also clocks registers inside the window, one step a round.
proc clock_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
    }
  }
  return $worst
}

proc worst_clock_slew { } {
  set worst 0.0
  set where ""
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set slew [clock_load_slew $net]
    if { $slew > $worst } {
      set worst $slew
      set where [$net getName]
    }
  }
  return [list $worst $where]
}

set slew_swaps 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]] } {
    continue
  }
  if { [clock_load_slew $net] > 55.0 } {
    set twin [vt_twin $driver 1]
    if { $twin ne "NULL" } {
      $driver swapMaster $twin
      incr slew_swaps
    }
  }
}
lassign [worst_clock_slew] worst where
utl::info FLW 981 [format "clock slew: %d drivers faster, worst load slew %.1f ps at SS on %s" \
  $slew_swaps $worst $where]

# core_clk arrival of each top register at SS, in ps, by instance name
proc core_arrivals { } {
  lassign [::clock_arrival::measure core_clk] - arrivals -
  set found {}
  dict for {pin corners} $arrivals {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst ne "NULL" && [dict exists $corners slow] } {
      dict set found [$inst getName] [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  return $found
}

proc spread { arrivals } {
  set times [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A clock cell may change when every sink below it is a register in the tail
proc in_tail { inst arrivals sign bound } {
  foreach name [subtree_registers $inst] {
    if { ![dict exists $arrivals $name] } {
      return 0
    }
    set time [dict get $arrivals $name]
    if { ($sign > 0 && $time <= $bound) || ($sign < 0 && $time >= $bound) } {
      return 0
    }
  }
  return 1
}

set skew_window 84.0
set skew_swaps 0
lassign [spread [core_arrivals]] early late
utl::info FLW 982 [format "core_clk registers at SS: %.1f to %.1f ps, spread %.1f ps" $early $late [expr { $late - $early }]]
for { set round 0 } { $round < 8 } { incr round } {
  set arrivals [core_arrivals]
  lassign [spread $arrivals] early late
  if { $late - $early <= $skew_window } {
    break
  }
  set changed {}
  # sign 1: a late register, whose cells become faster; -1: an early one
  foreach sign {1 -1} {
    set bound [expr { $sign > 0 ? $early + $skew_window : $late - $skew_window }]
    dict for {name time} $arrivals {
      if { ($sign > 0 && $time <= $bound) || ($sign < 0 && $time >= $bound) } {
        continue
      }
      set clock_pin [register_clock_pin [$block findInst $name]]
      if { $clock_pin eq "NULL" } {
        continue
      }
      set driver [clock_driver $clock_pin]
      set candidate NULL
      while { $driver ne "NULL" && [is_clock_cell $driver] && [in_tail $driver $arrivals $sign $bound] } {
        if { [vt_twin $driver $sign] ne "NULL" } {
          set candidate $driver
        }
        set input [clock_input $driver]
        if { $input eq "NULL" } {
          break
        }
        set driver [clock_driver $input]
      }
      if { $candidate ne "NULL" && [lsearch -exact $changed $candidate] < 0 } {
        $candidate swapMaster [vt_twin $candidate $sign]
        lappend changed $candidate
        incr skew_swaps
      }
    }
  }
  if { ![llength $changed] } {
    break
  }
}
lassign [spread [core_arrivals]] early late
lassign [worst_clock_slew] worst where
utl::info FLW 983 [format "core_clk skew: %d clock cells swapped, registers at SS %.1f to %.1f ps, spread %.1f ps; worst load slew %.1f ps at SS" \
  $skew_swaps $early $late [expr { $late - $early }] $worst]

set clock_swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set offsets [port_arrivals]
  set changed {}
  dict for {name offset} $offsets {
    if { abs($offset) <= 38.0 } {
      continue
    }
    set sign [expr { $offset > 0 ? 1 : -1 }]
    set driver [clock_driver [register_clock_pin [$block findInst $name]]]
    while { $driver ne "NULL" && [is_clock_cell $driver] && [exclusive $driver $offsets $sign] } {
      if { [lsearch -exact $changed $driver] >= 0 } {
        break
      }
      set twin [vt_twin $driver $sign]
      if { $twin ne "NULL" } {
        $driver swapMaster $twin
        lappend changed $driver
        incr clock_swaps
        break
      }
      set input [clock_input $driver]
      if { $input eq "NULL" } {
        break
      }
      set driver [clock_driver $input]
    }
  }
  if { ![llength $changed] } {
    break
  }
}
set worst 0.0
dict for {name offset} [port_arrivals] {
  set worst [expr { max($worst, abs($offset)) }]
}
utl::info FLW 988 [format "port registers: %d clock cells swapped, worst offset from the mean %.1f ps at SS" \
  $clock_swaps $worst]

# Last violations by Vt
report_worst "before Vt repair"
fix_paths max 1 min $::eco_margin(max)
fix_paths min -1 max $::eco_margin(min)
report_worst "after Vt repair"
utl::info FLW 985 "Vt repair: [dict get $::vt_swaps setup] cells faster for setup, [dict get $::vt_swaps hold] slower for hold"

# Hold misses that no data cell can take
# A hold path whose data cells and launching register are all at their
# slowest twin gets its capturing register's clock buffers faster twins, and
# then its launching register's clock buffers slower ones, from the leaf up to
# three levels, one cell at a time. signoff-run-7 left one such path at
# -0.7 ps at FF: a scan connection from one register's QN through two RVT hold
# buffers to the next register's SI, launched by a leaf behind one of the
# global-route stage's second clock drivers. A swap is kept only where the
# endpoint's hold gains, setup keeps its margin or where it was, no more hold
# endpoints miss than before and the worst hold is no worse, the buffer's
# loads stay under 50 ps of slew at SS, and every port register stays within
# 38 ps of the mean arrival.
proc hold_endpoints { } {
  return [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]
}

proc clock_chain { inst } {
  set chain {}
  set iterm [register_clock_pin $inst]
  while { $iterm ne "NULL" && [llength $chain] < 3 } {
    set driver [clock_driver $iterm]
    if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    lappend chain $driver
    set iterm [clock_input $driver]
  }
  return $chain
}

proc port_offset { } {
  set worst 0.0
  dict for {name offset} [port_arrivals] {
    set worst [expr { max($worst, abs($offset)) }]
  }
  return $worst
}

set clock_hold_swaps 0
set work {}
foreach path_end [hold_endpoints] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if { [catch { set start_inst [sta::sta_to_db_inst [$start instance]] }]
       || [catch { set end_inst [sta::sta_to_db_inst [$end instance]] }]
       || $start_inst eq "NULL" || $end_inst eq "NULL" } {
    continue
  }
  lappend work [list [get_full_name $end] $start_inst $end_inst]
}
foreach item $work {
  lassign $item endpoint start_inst end_inst
  foreach {register step} [list $end_inst 1 $start_inst -1] {
    if { [[$register getMaster] isBlock] } {
      continue
    }
    foreach driver [clock_chain $register] {
      if { [endpoint_slack $endpoint min] >= $::eco_margin(min) } {
        break
      }
      set twin [vt_twin $driver $step]
      if { $twin eq "NULL" } {
        continue
      }
      set master [$driver getMaster]
      set before [endpoint_slack $endpoint min]
      set setup_floor [expr { min([worst_slack max], $::eco_margin(max)) }]
      set hold_worst [worst_slack min]
      set misses [llength [hold_endpoints]]
      $driver swapMaster $twin
      set net [[$driver findITerm Y] getNet]
      if { [endpoint_slack $endpoint min] <= $before || [worst_slack max] < $setup_floor
           || [worst_slack min] < $hold_worst || [llength [hold_endpoints]] > $misses
           || [clock_load_slew $net] > 50.0 || [port_offset] > 38.0 } {
        $driver swapMaster $master
        continue
      }
      incr clock_hold_swaps
      utl::info FLW 954 [format "hold at %s: %s %s to %s, %.1f to %.1f ps" $endpoint [$driver getName] \
        [$master getName] [$twin getName] $before [endpoint_slack $endpoint min]]
    }
  }
}
report_worst "after clock hold repair"

# Data slew
# Sign-off holds every pin to Liberty's 320 ps at each corner. Repair met it
# on the global-route estimate, but signoff-run-5's routed wires left two
# nets over it (a write-data fanout of 88 registers at 355 ps at FF, and a
# long transport wire behind an INVx1). The driver of each signal net whose
# worst load slew is over 300 ps gets its faster twin, then the cells that
# drive its inputs, one step a round, while hold keeps its margin.
set slew_target 300.0

proc load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if { $slew ne "" } {
        set worst [expr { max($worst, $slew) }]
      }
    }
  }
  return $worst
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc slow_nets { target } {
  set found {}
  set ::worst_data_slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set slew [load_slew $net]
    set ::worst_data_slew [expr { max($::worst_data_slew, $slew) }]
    if { $slew > $target } {
      lappend found $net
    }
  }
  return $found
}

set slew_swaps 0
set nets [slow_nets $slew_target]
utl::info FLW 979 "data slew: [llength $nets] nets over $slew_target ps"
for { set round 0 } { $round < 3 && [llength $nets] } { incr round } {
  foreach net $nets {
    set cells [list [net_driver $net]]
    if { $round > 0 } {
      foreach iterm [[lindex $cells 0] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend cells [net_driver [$iterm getNet]]
        }
      }
    }
    foreach inst $cells {
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      set twin [vt_twin $inst 1]
      if { $twin eq "NULL" } {
        continue
      }
      set master [$inst getMaster]
      set floor [expr { min([worst_slack min], $::eco_margin(min)) }]
      $inst swapMaster $twin
      if { [worst_slack min] < $floor } {
        $inst swapMaster $master
        continue
      }
      incr slew_swaps
    }
  }
  set nets [slow_nets $slew_target]
}
utl::info FLW 980 [format "data slew: %d cells faster, %d nets still over %.0f ps, worst %.1f ps" \
  $slew_swaps [llength $nets] $slew_target $::worst_data_slew]
report_worst "after slew repair"

# Scan-in paths into the partitions
# The top's scan-in ports reach the partitions' scan_in pins over long
# buffered wires, and inside each partition the path runs through its hold
# buffers to a scan flop's SI. Functional timing times it too, since SI has
# its setup arc whatever scan_en holds. The partition's view read it with
# slack to spare (sign-off passed, worst setup +6.9 ps elsewhere), but flat
# timing of signoff-run-6 read -19.2 ps at SS from scan_in[13] into
# u_lane3: the last top buffer drives the partition pin with 115.7 ps of
# slew, and the first hold buffer inside then takes 106.5 ps. So every buffer
# on these paths at the top gets its fastest twin, one at a time, kept only
# while hold keeps its margin. In flat timing of that run the same swaps (52
# cells) gave +22.8 ps at SS and kept 39.0 ps of hold at FF through these pins.
proc fastest_twin { inst } {
  set twin NULL
  set next [vt_twin $inst 1]
  while { $next ne "NULL" } {
    set twin $next
    set master [$inst getMaster]
    $inst swapMaster $next
    set next [vt_twin $inst 1]
    $inst swapMaster $master
  }
  return $twin
}

set scan_swaps 0
set scan_kept 0
foreach lane [$block getInsts] {
  if { ![[$lane getMaster] isBlock] || [[$lane getMaster] getName] ne "frlt_lane" } {
    continue
  }
  foreach iterm [$lane getITerms] {
    if { ![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      set driver [net_driver $net]
      if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        break
      }
      set twin [fastest_twin $driver]
      if { $twin ne "NULL" } {
        set master [$driver getMaster]
        set floor [expr { min([worst_slack min], $::eco_margin(min)) }]
        $driver swapMaster $twin
        if { [worst_slack min] < $floor } {
          $driver swapMaster $master
          incr scan_kept
        } else {
          incr scan_swaps
        }
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
utl::info FLW 948 "scan-in paths into the partitions: $scan_swaps buffers fastest, $scan_kept kept for hold"
report_worst "after scan-in repair"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
