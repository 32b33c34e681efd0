# ECO on the routed top: slow down the earliest core_clk leaves
#
# Sign-off holds every port register to 5% of the period (44.4 ps) from the
# clock's mean arrival at SS. The first routed top had five cap_data
# registers 44.7 ps ahead of the mean, all on the earliest leaves of the tree.
# Every leaf buffer that clocks a register more than 40 ps ahead of the mean
# becomes its RVT twin, about 5 ps slower at SS. The twin has the same
# footprint and pins, so no wire moves. The final report and the GDS are then
# made again from this database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set db [ord::get_db]
set mean [mean_clock_arrival core_clk slow]
lassign [::clock_arrival::measure core_clk] - arrivals -

set leaves {}
dict for {pin corners} $arrivals {
  if { [dict get $corners slow] * 1e12 > $mean - 40.0 } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [lsearch -exact $leaves $inst] < 0 } {
        lappend leaves $inst
      }
    }
  }
}

set swapped 0
foreach inst $leaves {
  set name [[$inst getMaster] getName]
  if { ![regexp {^((?:BUF|INV)\w*_ASAP7_75t_)L$} $name -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}R]
  if { $twin eq "NULL" } {
    utl::error FLW 987 "no RVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 988 [format "early leaves: mean core_clk arrival %.1f ps at SS, %d leaf drivers, %d made RVT" \
  $mean [llength $leaves] $swapped]

set earliest 1.0
lassign [::clock_arrival::measure core_clk] - arrivals -
dict for {pin corners} $arrivals {
  set earliest [expr { min($earliest, [dict get $corners slow]) }]
}
utl::info FLW 989 [format "earliest core_clk register now %.1f ps ahead of the mean %.1f ps" \
  [expr { [mean_clock_arrival core_clk slow] - $earliest * 1e12 }] [mean_clock_arrival core_clk slow]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
