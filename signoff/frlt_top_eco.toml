# Hula-FRLT top, release 1.2: the drop-count ECO on release 1.1's routed top
#
# The design is the patched copy that make eco-drop-count writes, and the
# layout the ECO's. [frozen] compares it with release 1.1's final database.
include = ["signoff/frlt_top.limits.toml", "signoff/frlt_top.power.toml", "signoff/frlt_top_eco.frozen.toml"]
design = "build/eco_drop_count/src/design.eco.json"

# The ECO's own targets, set from the patch's synthesis before the layout ran.
# The new netlist's cones of the 38 changed registers hold 239 gates, and 6
# registers are added, so 245 cells come in before repair. We allow 75 more
# for the buffers that slew, fanout and hold repair put on the new nets.
# Release 1.1's netlist had 93 gates in the cones of count_dropped and
# dropped_q, and the routed top adds buffers on such nets, so at most 130
# cells go. Every start cell is locked and dont_touch, so none moves or is
# resized. The nets routed again are the 239 new ones, the 84 that enter the
# cones from registers and other gates, the remaining inputs of the removed
# gates, the new registers' scan, clock and enable nets, and the nets of the
# repair buffers.
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[mode]]
name = "func"
sdc = ["constraints/frlt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frlt_top.shift.sdc"]

[files]
synth = "build/eco_drop_count/frlt_top/synth.v"
odb = "build/eco_drop_count/frlt_top/final.odb"
gds = "build/eco_drop_count/frlt_top/final.gds"

# Macros
# The lane SRAM has only a typical view and no layout in the kit.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "frlt_lane"
lef = "build/frlt_lane/abstract/frlt_lane.lef"
gds = "build/frlt_lane/final.gds"
lib = { slow = "build/frlt_lane/abstract/frlt_lane_slow.lib", typical = "build/frlt_lane/abstract/frlt_lane_typical.lib", fast = "build/frlt_lane/abstract/frlt_lane_fast.lib" }

# Clock-domain crossings
# The lane resets go straight to the partitions, whose own crossings are signed off at their level.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.ack_toggle"]
reason = "AHB request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_address", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.resp_rdata", "u_regs.resp_error"]
reason = "AHB request and response words, held from before their toggle changes until the other side has taken them"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hresetn_sync.sync_stage1"]
modes = ["func"]
reason = "the AHB reset enters core_clk through a two-flop synchronizer, so the toggle pair is reset as one unit"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_reset"]
reason = "the core reset enters hclk through a two-flop synchronizer, so the slave sees the core in reset and answers ERROR"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by three flops in core_clk"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.rclk_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight to its partition's asynchronous reset pin, where three flops synchronize it in rclk and three more in core_clk; the partition's own sign-off checks that structure"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so in shift the pin drives the core resets directly as a timed test input"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite needs only htrans[1] to tell NONSEQ and SEQ from IDLE and BUSY"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's chains after placement; the RTL ties the scan ports off"
