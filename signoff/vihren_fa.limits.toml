# Vihren-FA sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 1.2403
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Scan shift clock, driven into all three clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Host port, clk_host
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.560]

# Encoder port, clk_core
[[timing.port]]
name = "ofec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.350]

# APB3 port, clk_apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chain ports, scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeregfile_64x64 = 2.0

# Payload throughput of the workload run, over whole multiframes
[[goal]]
figure = "bench_payload_gbps"
min = 401.56

# Outline fixed at RTL freeze: the L of a 2H x H rectangle less its
# upper-right H x H/2 quarter, H = 177.12 um. The figure is the bounding box,
# 354.24 x 177.12 um.
[[goal]]
figure = "die_area_um2"
max = 62743
