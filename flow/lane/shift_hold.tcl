# Hold repair in scan shift, after the functional repair of the tree step
#
# In shift the core inputs count from the mean arrival of both trees with no
# minimum delay, where the functional budget gives them 30 ps after the core
# tree's mean. A core register clocked late in the core tree then needs a few
# picoseconds more than the functional repair gave it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/frlt_lane.shift.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so with scan_en held the registers behind the gates (the elastic
# buffer's entries and output stage among them) go untimed here, while
# sign-off times them. The repair therefore leaves scan_en free, and its own
# paths out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
