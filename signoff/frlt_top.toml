# Hula-FRLT top: implementation
include = ["signoff/frlt_top.limits.toml", "signoff/frlt_top.power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/frlt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frlt_top.shift.sdc"]

[files]
synth = "build/frlt_top/synth.v"
odb = "build/frlt_top/final.odb"
gds = "build/frlt_top/final.gds"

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
