# Clock-gate clones by region, sourced by the hook after global placement
#
# Each configuration word of the register file has its own clock gate, and
# the word's bits sit beside the matcher logic of their byte lanes, which
# spreads one word's 32 to 35 registers over up to 125 um of the die's width.
# Global placement puts all 92 word gates near the middle of the register
# file, so the tree builder then ran 92 gated trees out of one 10 um spot, and
# global routing's clock layers there carried ten times their capacity in its
# early iterations (the register file's 92 word clocks over x 125 to 155 um,
# y 87 to 91 um). Detailed routing started from 15,000 to 20,000 violations.
#
# Here every clock gate whose registers spread wider than ICG_CLONE_SPAN um
# is split: its registers are taken in order of x and cut into groups no
# wider than the span, and each further group gets a copy of the gate on the
# same clock, enable and test-enable nets, placed at the group's centre. The
# first group keeps the original gate, which moves to its centre. Function is
# unchanged: every copy gates the same clock by the same enable. Detailed
# placement legalizes the moves.

set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(ICG_CLONE_SPAN)]
set gates_split 0
set copies 0

proc icg_clone_center { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set n [llength $iterms]
  return [list [expr { round($x / $n) }] [expr { round($y / $n) }]]
}

proc icg_clone_place { inst center } {
  set master [$inst getMaster]
  set x [expr { [lindex $center 0] - [$master getWidth] / 2 }]
  set y [expr { [lindex $center 1] - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  if { $out_net eq "NULL" } {
    continue
  }
  # Only gates that drive register clock pins alone are split
  set sinks {}
  set plain 1
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || ![[[$iterm getInst] getMaster] isSequential] } {
      set plain 0
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $iterm]
  }
  if { !$plain || [llength $sinks] < 2 } {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  if { [lindex $sinks end 0] - [lindex $sinks 0 0] <= $span } {
    continue
  }
  set groups {}
  set group {}
  set start [lindex $sinks 0 0]
  foreach sink $sinks {
    lassign $sink x iterm
    if { $x - $start > $span } {
      lappend groups $group
      set group {}
      set start $x
    }
    lappend group $iterm
  }
  lappend groups $group
  if { [llength $groups] < 2 } {
    continue
  }
  incr gates_split
  set master [$gate getMaster]
  set name [$gate getName]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  icg_clone_place $gate [icg_clone_center [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "${name}_region$index"]
    foreach {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$out_net getName]_region$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    icg_clone_place $copy [icg_clone_center $group]
    incr copies
  }
}
utl::info FLW 985 "clock gates split by region: $gates_split gates, $copies copies (span $::env(ICG_CLONE_SPAN) um)"
