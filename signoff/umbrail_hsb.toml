include = ["signoff/umbrail_hsb.limits.toml", "signoff/umbrail_hsb.bumps.toml"]
design = "design.json"
# a top of this size, with twelve partition views, takes about three times the default
patience = 3

[files]
synth = "build/umbrail_hsb/synth.v"
def = "build/umbrail_hsb/final.def"
gds = "build/umbrail_hsb/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "hsb_bank"
lef = "build/hsb_bank/hsb_bank.lef"
gds = "build/hsb_bank/hsb_bank.gds"
lib = { slow = "build/hsb_bank/hsb_bank_slow.lib", typical = "build/hsb_bank/hsb_bank_typ.lib", fast = "build/hsb_bank/hsb_bank_fast.lib" }

[[macro]]
name = "hsb_stream"
lef = "build/hsb_stream/hsb_stream.lef"
gds = "build/hsb_stream/hsb_stream.gds"
lib = { slow = "build/hsb_stream/hsb_stream_slow.lib", typical = "build/hsb_stream/hsb_stream_typ.lib", fast = "build/hsb_stream/hsb_stream_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/umbrail_hsb.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/umbrail_hsb.scan_shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, two-flop synchronizer in the core domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin, two-flop synchronizer in the ring domain"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_req", "u_core_regs.xfer_ack", "u_core_regs.core_reload", "u_core_regs.tables_pending", "u_core_regs.core_up"]
modes = ["func"]
reason = "request and acknowledge of the four-phase register transfer, the core's reload request, its pending bit and its up flag, which is low while the core is in reset, each a flop output through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_slot_cycles", "u_ring_node.xfer_expire_slots", "u_ring_node.xfer_exp_table", "u_ring_node.xfer_expand", "u_ring_node.xfer_thresh"]
modes = ["func"]
reason = "the transfer copy is held from before the request until after the acknowledge, and the core captures it on the synchronized request. A request that the ring drops for a core reset can be captured only within three core cycles of the drop, and the copy changes two ring cycles (8 ns) after it at the earliest"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation; it reaches the ring domain's scan flops with a core_clk input delay"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries no data outside scan shift; in func every scan flop takes its D input, since scan_en is held at 0, and the testbench drives scan_in at random in every functional run to show that nothing depends on it"

# reserved bits of the interface
[[allow]]
what = "constant_output"
names = ["mac_evt_data[30]", "mac_evt_data[31]"]
reason = "bits 31:30 of the MAC event word are reserved and always 0 (interface specification, event bits)"

[[allow]]
what = "unread_input"
names = ["desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "bits 63:53 of the descriptor are reserved, and the block ignores them (interface specification, descriptor layout)"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and chains are stitched after a first global placement"
