# Hula-FRLT lane partition: implementation
include = "signoff/frlt_lane.limits.toml"
design = "designs/frlt_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/frlt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frlt_lane.shift.sdc"]

[files]
synth = "build/frlt_lane/synth.v"
odb = "build/frlt_lane/final.odb"
gds = "build/frlt_lane/final.gds"

# The bench runs the whole top, whose lane SRAMs need their simulation model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Port budgets, derived from the top's in the specification, section Partition port budgets
[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.03, 0.62]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cfg_*"]
modes = ["func"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["dec_*", "fix_*", "stat_*"]
modes = ["func"]
output_ns = [-0.10, 0.45]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "qualified"
from = ["u_ebuf.g_entry[*].entry_reg"]
reason = "elastic-buffer entries, read in core_clk only under a read pointer that the synchronized write pointer has passed"

# The pointer entry names its first stages, because synthesis merges the top Gray bit with the
# top bit of the binary count, so the launching register's name varies.
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.*"]
to = ["u_ebuf.u_wr_gray_sync.sync_stage1", "u_ebuf.u_rd_gray_sync.sync_stage1"]
gated_by = ["u_ebuf.u_write_hold_sync.q"]
reason = "Gray-coded elastic-buffer pointers, each bit through its own two-flop synchronizer; the read pointer's synchronizer in rclk is cleared with the write side, which the core reset's hold resets through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable_q", "u_align.code_lock", "u_align.block_lock"]
gated_by = ["cfg_enable_q"]
reason = "lane enable into rclk and the two lock levels into core_clk, each through a two-flop synchronizer; the lock synchronizer is cleared while the lane is disabled, so that a disabled lane shows no lock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.write_hold", "u_ebuf.probe"]
reason = "the write side's hold after a core reset and the probe that ends it, each into rclk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.u_probe_sync.q"]
reason = "the probe's echo into core_clk through a two-flop synchronizer, which counts rclk's round trips after a core reset"

[[crossing]]
scheme = "static"
from = ["cfg_run_length_q", "cfg_miss_limit_q", "cfg_invalid_limit_q", "cfg_seed_q"]
reason = "cfg_run_length, cfg_miss_limit, cfg_invalid_limit and cfg_seed may change only while cfg_enable is low (the specification's rule), so they reach rclk without synchronizers"

[[crossing]]
scheme = "reset"
from = ["rclk_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset pin, synchronized by three flops in rclk and by three more in core_clk for the read side of the elastic buffer"

[[crossing]]
scheme = "other"
from = ["rclk_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the pin drives the resets directly as a timed test input"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the four chains after placement; the RTL ties the scan ports off"
