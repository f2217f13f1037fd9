# hsb_stream: the stream partition, placed four times in umbrail_hsb
kind = "block"
kit = "asap7"
# the planned synthesized size
cells = 30000

[limits]
# 0.5% of the 3% static drop; the top level takes 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# The partition budget, one set for all four instances: the top keeps 60% of the period on
# every input and output, in both modes.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
