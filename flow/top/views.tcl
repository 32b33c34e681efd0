# LEF abstract and one corner's Liberty view of the routed top

# Libraries
# The SRAM has only a typical model, so the slow and fast views time its arcs at typical.
set corner $::env(VIEW_CORNER)
set library_variable [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set lane_library [dict get [list slow $::env(LANE_LIB_SLOW) typical $::env(LANE_LIB_TYPICAL) \
  fast $::env(LANE_LIB_FAST)] $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($library_variable) $lane_library $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/frlt_top.views.sdc
set_propagated_clock [all_clocks]

# Parasitics
if { $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
} elseif { [string match 5_1* $::env(VIEW_ODB)] } {
  estimate_parasitics -global_routing
} elseif { [string index $::env(VIEW_ODB) 0] >= 5 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Views
# The model carries no source latency, because the chip's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name frlt_top_$corner -cell_name frlt_top $::env(VIEW_OUT)/frlt_top_$corner.lib
if { $corner eq "typical" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/frlt_top.lef
}
