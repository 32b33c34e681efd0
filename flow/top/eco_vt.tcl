# Vt swaps on the routed top, shared by the ECO passes of both modes

# Vt twins, from slowest to fastest; each has the footprint and pins of the
# others, so a swap moves no wire
set ::vt_order {R L SL}

proc vt_twin { inst step } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] } {
    return NULL
  }
  set index [expr { [lsearch -exact $::vt_order $vt] + $step }]
  if { $index < 0 || $index >= [llength $::vt_order] } {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $::vt_order $index]]
}

# Last violations by Vt
# Each ASAP7 cell has RVT, LVT and SLVT twins with one footprint, so a swap
# moves no wire. A setup path gets faster twins, largest stage delay first,
# and a hold path slower ones, until each path has its margin. A swap is kept only while the other
# check keeps 5 ps at the cell's output and its worst slack stays above its
# margin or where it was. Registers keep their Vt, apart from a hold path's
# launching register as a last resort.
set ::vt_swaps {setup 0 hold 0}

# Margins for the difference between the flow's extraction and sign-off's, in
# ps; the environment may override them for a trial
set ::eco_margin(max) [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set ::eco_margin(min) [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]

# Cells that a swap may touch, as a pattern on the instance name
set ::eco_cells *

# OpenSTA's properties are in the Liberty unit, ps
proc output_slack { inst side } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set slack [get_property [get_pins [$iterm getName /]] slack_$side]
      if { $slack ne "" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells of a path's data part, with each one's stage delay, largest first. A
# hold path may also slow its launching register, last, where every other cell
# is already at the slowest twin: the register's clock pin keeps its load, and
# its clock-to-output grows by a few picoseconds at FF.
proc path_cells { path_end { side max } } {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] eq "output" && ![sta::is_clock $pin] } {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]
           && $previous ne "" } {
        lappend cells [list $inst [expr { $arrival - $previous }]]
      }
    }
    set previous $arrival
  }
  set cells [lsort -real -decreasing -index 1 $cells]
  if { $side eq "min" } {
    set start [get_property $path_end startpoint]
    if { ![catch { set inst [sta::sta_to_db_inst [$start instance]] }] && $inst ne "NULL"
         && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      lappend cells [list $inst 0.0]
    }
  }
  return $cells
}

# A swap invalidates the timer's paths, so each path is first reduced to its
# endpoint and its cells.
proc endpoint_slack { name side } {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports $name]
  }
  return [get_property $object slack_$side]
}

proc fix_paths { side step other target } {
  set corner [expr { $side eq "max" ? "slow" : "fast" }]
  for { set round 0 } { $round < 10 } { incr round } {
    set work {}
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $target \
        -group_path_count 500 -endpoint_path_count 1] {
      lappend work [list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end $side]]
    }
    if { ![llength $work] } {
      return
    }
    set changed 0
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        if { [endpoint_slack $endpoint $side] >= $target } {
          break
        }
        set inst [lindex $cell 0]
        if { ![string match $::eco_cells [$inst getName]] } {
          continue
        }
        set twin [vt_twin $inst $step]
        if { $twin eq "NULL" } {
          continue
        }
        set master [$inst getMaster]
        set floor [expr { min([worst_slack $other], $::eco_margin($other)) }]
        set before [endpoint_slack $endpoint $side]
        $inst swapMaster $twin
        if { [endpoint_slack $endpoint $side] <= $before
             || [output_slack $inst $other] < 5.0 || [worst_slack $other] < $floor } {
          $inst swapMaster $master
          continue
        }
        dict incr ::vt_swaps [expr { $side eq "max" ? "setup" : "hold" }]
        incr changed
      }
    }
    if { !$changed } {
      return
    }
  }
}

proc worst_slack { side } {
  set corner [expr { $side eq "max" ? "slow" : "fast" }]
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path_end slack]) }]
  }
  return $worst
}

proc report_worst { label } {
  foreach {side corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
    set worst 1e9
    foreach path_end $ends {
      set worst [expr { min($worst, [get_property $path_end slack]) }]
    }
    utl::info FLW 984 [format "%s: worst %s slack %.1f ps at %s" $label \
      [expr { $side eq "max" ? "setup" : "hold" }] $worst $corner]
  }
}
