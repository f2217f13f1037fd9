# hsb_stream: the stream partition as it is implemented
# The supplies are fed where the top's M7 straps cross the stream's M6 pins; all four streams
# stand at the same offset to the M7 pitch.
include = ["signoff/hsb_stream.limits.toml", "signoff/hsb_stream.feeds.toml"]
design = "designs/hsb_stream.json"

[files]
synth = "build/hsb_stream/synth.v"
def = "build/hsb_stream/final.def"
gds = "build/hsb_stream/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsb_stream.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hsb_stream.scan_shift.sdc"]

# The partition budget, one set for all four instances: the top keeps 60% of the period on
# every input and output, in both modes.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Valid and first keep a hold reserve of 30 ps, which the top's clock spread needs and the
# stream's own run does not see. Valid, first and ready leave the top 64% of the period, since the
# top times them from the demapper's 640 ps. The grant, reset and run inputs leave the top the share that its
# wires to them take.
[[timing.port]]
name = ["llr_valid", "llr_first"]
modes = ["func"]
input_pct = [-4.3, 64.0]

[[timing.port]]
name = ["llr_valid", "llr_first"]
modes = ["scan_shift"]
input_pct = [-0.2, 60.0]

[[timing.port]]
name = ["llr_ready"]
modes = ["func"]
output_pct = [0.0, 64.0]

[[timing.port]]
name = ["req_grant*"]
input_pct = [0.0, 68.0]

[[timing.port]]
name = ["rst_n", "core_run"]
input_pct = [0.0, 75.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

# the bench runs the whole top around this partition, banks and their SRAMs included
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
