# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc hierarchy { name } {
  set slash [string last / $name]
  return [expr { $slash < 0 ? "" : "[string range $name 0 $slash]" }]
}

# Cones
set stream [open $::env(ECO_CONES)]
set new_registers {}
set cone_cells {}
set data_pins {}
foreach line [split [read $stream] \n] {
  switch [lindex $line 0] {
    register { dict set new_registers [lindex $line 1] [lindex $line 2] }
    cell { lappend cone_cells [lrange $line 1 end] }
    data { lappend data_pins [lrange $line 1 end] }
  }
}
close $stream

set old_registers {}
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    dict set old_registers [$inst getName] $inst
  }
}
set removed {}
dict for {name inst} $old_registers {
  if { ![dict exists $new_registers $name] } {
    lappend removed $name
  }
}
set added {}
foreach pin $data_pins {
  lassign $pin name master
  if { ![dict exists $old_registers $name] } {
    lappend added $name
  }
}
dict for {name master} $new_registers {
  if { ![dict exists $old_registers $name] && $name ni $added } {
    utl::error FLW 992 "eco: register $name is new but is not listed as changed"
  }
}
utl::info FLW 993 "eco: [llength $data_pins] changed registers, [llength $added] added, [llength $removed] removed: $added / $removed"

# Every net whose pins change is routed again
set touched {}
proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}
proc move_iterm { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  if { $net ne "NULL" } {
    $iterm connect $net
    touch $net
  }
}
proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 994 "eco: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

set start_cells {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Added registers
set count 0
set created {}
foreach name $added {
  set master [[ord::get_db] findMaster [dict get $new_registers $name]]
  set inst [odb::dbInst_create $block $master $name]
  lappend created $inst
}

# Cone cells under new names, and their nets
set cone_nets {}
proc cone_net { name hier } {
  if { ![dict exists $::cone_nets $name] } {
    incr ::count
    dict set ::cone_nets $name [new_net "${hier}${::prefix}_net_$::count"]
  }
  return [dict get $::cone_nets $name]
}

proc resolve { reference hier } {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net { return [cone_net [lindex $reference 1] $hier] }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      return [$bterm getNet]
    }
    pin {
      lassign $reference - name mterm
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 995 "eco: no instance $name in the database"
      }
      set iterm [$inst findITerm $mterm]
      if { [$iterm getNet] eq "NULL" } {
        incr ::count
        set net [new_net "[hierarchy $name]${::prefix}_net_$::count"]
        $iterm connect $net
      }
      touch [$iterm getNet]
      return [$iterm getNet]
    }
  }
}

set cell_names {}
foreach cell $cone_cells {
  lassign $cell name master pins
  incr count
  set hier [hierarchy $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${hier}${prefix}_$count"]
  lappend created $inst
  foreach pin $pins {
    set mterm [lindex $pin 0]
    set net [resolve [lrange $pin 1 end] $hier]
    [$inst findITerm $mterm] connect $net
    touch $net
  }
}

# Data pins of the changed registers; the old cones lose their load
set sweep {}
foreach pin $data_pins {
  lassign $pin name master reference
  set iterm [[$block findInst $name] findITerm D]
  if { [$iterm getNet] ne "NULL" } {
    lappend sweep [[$iterm getNet] getName]
  }
  move_iterm $iterm [resolve $reference [hierarchy $name]]
}

# Scan, clock and enable of the added registers
# An added register takes the chain place of the register that it replaces,
# or else follows the register of its unit whose name is closest to its own.
# A chain load is an SI pin or a buffer that leads to one, or a scan output
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend loads $iterm
    } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" && [llength [chain_loads [$output getNet]]] } {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

proc common_length { a b } {
  set length 0
  while { $length < [string length $a] && [string index $a $length] eq [string index $b $length] } {
    incr length
  }
  return $length
}

# Chain edits are kept for the chain list
set chain_replace {}
set chain_after {}
set chain_moved {}
foreach group [lsort -unique [lmap name $added { hierarchy $name }]] {
  set members [lsort -dictionary [lmap name $added { expr { [hierarchy $name] eq $group ? $name : [continue] } }]]
  set anchor ""
  foreach name $removed {
    if { [hierarchy $name] eq $group } {
      set anchor $name
      dict set chain_replace $name $members
      break
    }
  }
  if { $anchor eq "" } {
    set best -1
    foreach name [lsort -dictionary [dict keys $old_registers]] {
      if { [hierarchy $name] eq $group && $name ni $removed } {
        set length [common_length $name [lindex $members 0]]
        if { $length > $best } {
          set best $length
          set anchor $name
        }
      }
    }
    dict set chain_after $anchor $members
  }
  set anchor_inst [$block findInst $anchor]
  set clock [[$anchor_inst findITerm CLK] getNet]
  set enable [[$anchor_inst findITerm SE] getNet]
  if { [dict exists $chain_replace $anchor] } {
    set previous [[$anchor_inst findITerm SI] getNet]
    set next [chain_loads [[$anchor_inst findITerm QN] getNet]]
  } else {
    set previous [[$anchor_inst findITerm QN] getNet]
    set next [chain_loads $previous]
  }
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    touch $clock
    touch $enable
    touch $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      incr count
      set previous [new_net "[hierarchy $name]${prefix}_net_$count"]
      [$inst findITerm QN] connect $previous
    }
  }
  foreach load $next {
    touch [$load getNet]
    $load disconnect
    $load connect $previous
    touch $previous
    if { [$load getObjectType] eq "dbITerm" } {
      lappend chain_moved "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
    }
  }
  utl::info FLW 996 "eco: [join $members] clocked and stitched at $anchor, [llength $next] chain loads moved"
}

# Removed registers, then every gate that drives nothing
set removed_cells 0
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![$iterm isSpecial] } {
      lappend sweep [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}

proc has_loads { net } {
  if { [llength [$net getBTerms]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

while { [llength $sweep] } {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if { $net eq "NULL" || [has_loads $net] } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "NULL" } {
    if { [is_register $driver] || [[$driver getMaster] isBlock] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [$iterm getNet] ne $net } {
        lappend sweep [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed_cells
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 997 "eco: [llength $created] cells added, $removed_cells removed"

# Chain list: replaced and inserted registers take their anchor's chain
set stream [open $::env(ECO_CHAINS_IN)]
set header [gets $stream]
set rows {}
while { [gets $stream line] >= 0 } {
  lappend rows [split $line \t]
}
close $stream
set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream $header
set position 0
set chain ""
foreach row $rows {
  lassign $row row_chain - name clock
  if { $row_chain ne $chain } {
    set chain $row_chain
    set position 0
  }
  set plain [string map {\\ {}} $name]
  set members {}
  foreach {anchor list} $chain_replace {
    if { [string map {\\ {}} $anchor] eq $plain } {
      set members $list
      set name ""
    }
  }
  if { $name ne "" } {
    puts $stream [join [list $chain $position $name $clock] \t]
    incr position
  }
  foreach {anchor list} $chain_after {
    if { [string map {\\ {}} $anchor] eq $plain } {
      set members $list
    }
  }
  foreach member $members {
    puts $stream [join [list $chain $position [string map {[ \\[ ] \\]} [string map {\\ {}} $member]] $clock] \t]
    incr position
  }
}
close $stream

# Places
# Each new cell starts at the mean of the placed cells that it connects to,
# over a few passes so that cells joined only to new cells follow them.
proc connected_mean { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer ne $inst && [$peer isPlaced] } {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

foreach pass {1 2 3 4} {
  foreach inst $created {
    set place [connected_mean $inst]
    if { [llength $place] } {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $created {
  if { ![$inst isPlaced] } {
    utl::error FLW 998 "eco: [$inst getName] connects to no placed cell"
  }
}

# Fill comes out, and the new cells are legalized with every start cell locked
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
proc legalize { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Padding is checked without, since the start cells were legalized
  # under other padding at earlier stages
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize

set moved 0
foreach inst $created {
  lassign [$inst getLocation] x y
  utl::info FLW 999 [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# A new cell's input on a net of the database moves to the net of that
# net's buffer tree whose driver is nearest
proc buffer_tree { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend nets {*}[buffer_tree [$output getNet]]
      }
    }
  }
  return $nets
}

proc driver_distance { net x y } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] - driver_x driver_y
    return [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
  }
  return 1e12
}

set cone_net_names [lmap net [dict values $cone_nets] { $net getName }]
set rebalanced 0
foreach inst $created {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"
         || [[$iterm getMTerm] getName] in {SE SI} || [$net getName] in $cone_net_names } {
      continue
    }
    set best $net
    set best_distance [driver_distance $net $x $y]
    foreach other [buffer_tree $net] {
      set distance [driver_distance $other $x $y]
      if { $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    if { $best ne $net } {
      move_iterm $iterm $best
      incr rebalanced
    }
  }
}
utl::info FLW 979 "eco: $rebalanced inputs moved to a nearer net of their buffer tree"

# Repair of the new nets only
# repair_design has no net list, so every start cell and every old net is
# dont_touch while it runs, and only new nets get buffers. A start cell
# with a pin on a new net stays free, because the resizer can't buffer in
# front of a dont_touch load, and its size is put back afterwards.
proc is_new_net { net } {
  return [expr { $net ne "NULL" && ([$net getName] in $::cone_net_names
    || [string match "*${::prefix}_net_*" [$net getName]]) }]
}

set free_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isSpecial] && [is_new_net [$iterm getNet]] } {
      set free 1
    }
  }
  if { $free } {
    dict set free_cells [$inst getName] [$inst getMaster]
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![is_new_net $net] } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 977 "eco: [dict size $free_cells] start cells on new nets left free for repair"

estimate_parasitics -placement
repair_design

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set restored 0
dict for {name master} $free_cells {
  set inst [$block findInst $name]
  if { [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr restored
  }
}
utl::info FLW 976 "eco: $restored start cells resized by repair and put back"

# ECO endpoints: data pins of the changed and added registers, and the scan
# inputs that the stitch moved
set eco_pins {}
foreach pin $data_pins {
  lappend eco_pins "[string map {\\ {}} [lindex $pin 0]]/D"
}
foreach name $added {
  lappend eco_pins "[string map {\\ {}} $name]/SI"
}
foreach load $chain_moved {
  lappend eco_pins $load
}

proc worst_path { pin corner delay } {
  set paths [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $delay -group_path_count 1]
  if { ![llength $paths] } {
    return {}
  }
  return [lindex $paths 0]
}

# Hold at the ECO's endpoints
# repair_timing has no endpoint list either and stops on dont_touch nets,
# so a buffer of the kind that the flow's hold repair uses goes in front of
# each endpoint below the flow's hold margin, up to four passes.
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) / 1000.0 }]
set hold_buffers 0
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set short {}
  foreach pin $eco_pins {
    set path [worst_path $pin fast min]
    if { [llength $path] && [get_property $path slack] < $hold_margin } {
      lappend short $pin
    }
  }
  if { ![llength $short] } {
    break
  }
  foreach pin $short {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] - x y
    incr count
    set hier [hierarchy [[$iterm getInst] getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] \
      -load_pins [get_pins $pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "${hier}${prefix}_hold_$count" -net_name "${hier}${prefix}_net_$count"
    incr hold_buffers
  }
}
utl::info FLW 974 "eco: $hold_buffers hold buffers at the ECO's endpoints"

legalize
global_connect

set created {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend created $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isSpecial] } {
        touch [$iterm getNet]
      }
    }
  }
}
utl::info FLW 978 "eco: [llength $created] new cells after repair"

# Timing of the changed registers on placement parasitics
estimate_parasitics -placement
set endpoints [get_pins $eco_pins]
foreach corner {slow fast} {
  report_checks -to $endpoints -corner $corner -path_delay max -format end -group_path_count 4
  report_checks -to $endpoints -corner $corner -path_delay min -format end -group_path_count 4
}
report_checks -to $endpoints -corner slow -path_delay max -fields {slew cap fanout}
report_checks -to $endpoints -corner fast -path_delay min -fields {slew cap fanout}

# Routing of the changed nets only
set rerouted {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lappend rerouted $name
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 980 "eco: [llength $rerouted] nets routed again"
set stream [open $::env(ECO_NETS_OUT) w]
puts $stream [join [lsort $rerouted] \n]
close $stream
global_route -end_incremental

# The router routes every net that has guides and rips up its old wires, so
# only the rerouted nets keep theirs. Every other wire stays as it is.
set rerouted_set {}
foreach name $rerouted {
  dict set rerouted_set $name 1
}
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $rerouted_set [$net getName]] && [llength [$net getGuides]] } {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 973 "eco: guides cleared on $cleared nets that keep their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# Antennas on the rerouted nets
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Change list for the frozen comparison, fill apart
proc is_fill { master } {
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

set stream [open $::env(ECO_CHANGES_OUT) w]
foreach name $added {
  puts $stream [list register $name [dict get $new_registers $name]]
}
set fill_added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $start_cells [$inst getName]] } {
    if { [is_fill $master] } {
      incr fill_added
    } else {
      puts $stream [list added [$inst getName] $master]
    }
  }
}
set fill_removed 0
dict for {name status} $start_cells {
  if { [$block findInst $name] eq "NULL" } {
    if { [dict exists $start_masters $name] && [is_fill [dict get $start_masters $name]] } {
      incr fill_removed
    } else {
      puts $stream [list removed $name [dict get $start_masters $name]]
    }
  }
}
puts $stream [list fill $fill_removed $fill_added]
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
