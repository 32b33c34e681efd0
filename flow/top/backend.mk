# Top settings from the clock tree to GDS, included by config.mk

# Clock tree
# One buffer size, with the tree's wires estimated on M5. The SRAMs' clock
# pins leave the tree before it is built and join the register tree after.
# Timing repair waits for the hook, which reads the port budgets against the
# built tree first.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_sram_detach.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_hook.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The platform bars the HB delay cells with every xp cell. The hook frees the
# LVT ones for hold repair, mainly at the SRAM inputs.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
	HB4xp67_ASAP7_75t_L

# Hold margin of the shift-mode repair after the hclk tree is balanced
export SHIFT_HOLD_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/route_hook.tcl
