# Scan shift: hclk tree against the core tree, then hold repair
#
# In shift, test_clk drives every clock mux. The hclk tree is short (about
# 95 ps at SS, 88 registers) while the core tree takes about 575 ps from
# test_clk, so the AHB-to-core paths missed hold by up to 409 ps, hrdata
# missed its output hold, and 86 AHB port registers stood over 250 ps from
# the mean arrival. Buffers at the root of the hclk tree bring its registers
# to within 15 ps of the core registers' mean at SS. In function hclk is
# asynchronous to core_clk and its port budgets follow its own mean, so the
# extra insertion costs nothing there.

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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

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

# Mean shift-mode arrival at SS, in ps, over a list of clock pins
proc mean_arrival { pins } {
  lassign [::clock_arrival::measure test_clk] - arrivals -
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    if { [dict exists $arrivals $pin slow] } {
      set sum [expr { $sum + [dict get $arrivals $pin slow] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 996 "no test_clk arrival at the registers"
  }
  return [expr { $sum / $count * 1e12 }]
}

set core_pins [sinks_below [mux_output u_core_mux]]
set hclk_net [mux_output u_hclk_mux]
set hclk_pins [sinks_below $hclk_net]
utl::info FLW 997 "shift balance: [llength $core_pins] core_clk and [llength $hclk_pins] hclk registers"

# hclk tree delay
# Each step puts one buffer between the mux and the tree, beside the mux.
set driver [net_driver $hclk_net]
lassign [[$driver getInst] getLocation] mux_x mux_y
set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
for { set step 0 } { $step < 40 } { incr step } {
  set gap [expr { [mean_arrival $core_pins] - [mean_arrival $hclk_pins] }]
  utl::info FLW 998 [format "shift balance step %d: core_clk registers %.1f ps after hclk registers" $step $gap]
  if { $gap < 15 } {
    break
  }
  set cell [expr { $gap > 40 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
  set loads {}
  foreach iterm [$hclk_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [$iterm getName /]]
      set load $iterm
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name hclk_shift_delay_$step -net_name hclk_shift_$step
  set hclk_net [$load getNet]
  $hclk_net setSigType CLOCK
  estimate_parasitics -placement
}

# Hold repair in shift
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
