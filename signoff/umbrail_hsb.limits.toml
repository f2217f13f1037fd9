# umbrail_hsb: the top level, with eight hsb_bank and four hsb_stream partitions
kind = "block"
kit = "asap7"
# twice the planned 95,000 synthesized cells of the top level's own logic
cells = 190000

[limits]
# 2.5% of the 3% static drop; each bank takes 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# demapper streams, west edge
[[timing.port]]
name = ["llr*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# SCI descriptor, north edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

# MAC events, north edge
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# decoder request, east edge
[[timing.port]]
name = ["rd_req_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# decoder data, east edge
[[timing.port]]
name = ["rd_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.280]

# register ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# test ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_combine_llrs_per_cycle"
min = 63.5

[[goal]]
figure = "bench_readout_llrs_per_cycle"
min = 127.0

[[goal]]
figure = "bench_readout_latency_cycles"
max = 8

# the outline fixed at RTL freeze, 590.76 x 377.28 um at 60% starting utilization: the block must fit the
# rectangle that chip integration reserved then, and be about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 223000

[[goal]]
figure = "die_width_um"
max = 590.76

[[goal]]
figure = "die_height_um"
max = 377.28

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.3
max = 1.5
