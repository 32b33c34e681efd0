# Hula-FRLT top: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0

# Clocks
[[timing.clock]]
name = ["rclk0*", "rclk1*", "rclk2*", "rclk3*"]
modes = ["func"]
period_ns = 1.5
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["hclk*"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Lane inputs, timed at the pin against their rclk
[[timing.port]]
name = ["lane0_data", "lane1_data", "lane2_data", "lane3_data"]
modes = ["func"]
input_ns = [0.05, 0.6]
against = "pin"

# Capture stream and trigger
[[timing.port]]
name = ["cap_valid", "cap_sop", "cap_eop", "cap_err", "cap_data"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["trig_pulse", "trig_code"]
modes = ["func"]
output_ns = [0.0, 0.445]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.8]

# Scan ports in both modes, and every port in shift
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

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_line_gbps"
min = 96.0

# Outline at the specification's starting utilization of 52%, three times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 37100.0
