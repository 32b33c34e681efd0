# Second drivers for clock nets whose load slew is over a target
#
# A clock net driven by a buffer gets a second driver of the same cell, fed
# from the same net as the first. The loads fall into two groups by location
# (two-means, from the two loads farthest apart), and the second driver takes
# the group whose centre lies farther from the first and sits at that centre.
# No stage is added, so the leaves keep their place in the tree. The caller
# legalizes the new cells and routes the nets that ::clock_split::split
# returns.

namespace eval clock_split {
  variable count 0

  proc load_slew { net } {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [get_property [get_pins [$iterm getName /]] slew_max]) }]
      }
    }
    return $worst
  }

  proc driver { net } {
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

  proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # Clock nets over the target, driven by a buffer with at least two loads,
  # as {net slew} pairs. A split adds a load to the net above, so that net
  # may come up in the next round with only two or three.
  proc slow_nets { target } {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ne "CLOCK" || [$net getITermCount] < 3 } {
        continue
      }
      set iterm [driver $net]
      if { $iterm eq "NULL" || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set slew [load_slew $net]
      if { $slew > $target } {
        lappend found [list $net $slew]
      }
    }
    return $found
  }

  # Worst load slew over every driven clock net, as {slew net_name}
  proc worst { } {
    set worst 0.0
    set where ""
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] eq "CLOCK" && [driver $net] ne "NULL" } {
        set slew [load_slew $net]
        if { $slew > $worst } {
          set worst $slew
          set where [$net getName]
        }
      }
    }
    return [list $worst $where]
  }

  # Splits each net of slow_nets; returns the new instances and the touched
  # nets (each split net, its new net and the net that feeds both drivers)
  proc split { items } {
    variable count
    set block [ord::get_db_block]
    set insts {}
    set touched {}
    foreach item $items {
      lassign $item net slew
      set first [[driver $net] getInst]
      set upstream [[$first findITerm A] getNet]
      set origin [center $first]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [list $iterm [center [$iterm getInst]]]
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
          set side [expr { [distance [lindex $load 1] [lindex $centers 0]] \
            <= [distance [lindex $load 1] [lindex $centers 1]] ? 0 : 1 }]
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
      # Loads in one spot give no second group
      if { ![llength $far] || [llength $far] == [llength $loads] } {
        continue
      }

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
      lappend insts $second
      lappend touched $net $new_net $upstream
      utl::info FLW 945 [format "%s (%.1f ps): %s takes %d of %d loads at (%.1f, %.1f) um" [$net getName] $slew \
        $name [llength $far] [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return [list $insts [lsort -unique $touched]]
  }
}
