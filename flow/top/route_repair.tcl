# Reroute the nets that detailed routing left with violations
#
# The router can end with one or two spacing markers that its own later
# iterations no longer touch, for example a wire beside an SRAM's M5
# obstruction. Those nets lose their wires and are routed again from fresh
# guides, with the rest of the layout fixed. Without markers the database
# passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set stream [open $report]
set text [read $stream]
close $stream

set names {}
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if { $name ni {VDD VSS} && $name ni $names } {
      lappend names $name
    }
  }
}
utl::info FLW 985 "route repair: [llength $names] nets in [file tail $report]"

if { [llength $names] } {
  global_route -start_incremental
  foreach name $names {
    # The report escapes brackets; a bus bit of the top keeps the escapes in
    # the database, a net inside a unit does not
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 986 "route repair: no net $name"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
