# Top hook after global placement

# Clock muxes beside their pins
# Every cell of a clock mux moves onto the row nearest its functional clock
# pin, so the tree starts at the pin. Detailed placement makes the moves legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]
set muxes {u_core_mux core_clk u_hclk_mux hclk u_rclk_mux0 rclk0 u_rclk_mux1 rclk1 u_rclk_mux2 rclk2 u_rclk_mux3 rclk3}
foreach {prefix port} $muxes {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin) }]
  set moved 0
  foreach inst [$block getInsts] {
    if { [string match "$prefix/*" [$inst getName]] } {
      $inst setLocation $x $y
      incr moved
    }
  }
  if { $moved == 0 } {
    utl::error FLW 980 "no cells of $prefix"
  }
}

source $::env(TOP_FLOW)/icg_clone.tcl

source $::env(TOP_FLOW)/scan_stitch.tcl

# Supplies of the port and scan output buffers
global_connect

# The constant nets that held SE and SI low in the netlist are empty now, and
# the router refuses an unrouted ground net
foreach net [$block getNets] {
  if { [$net getSigType] eq "GROUND" && ![$net isSpecial]
       && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    utl::info FLW 982 "removed empty constant net [$net getName]"
    odb::dbNet_destroy $net
  }
}
