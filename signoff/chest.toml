# The bump feed points come from the floorplan (make bumps), and the rebuilt
# check below fails when the copy no longer matches the layout.
include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/chest.v"
def = "build/flow/final/chest.def"
gds = "build/flow/final/chest.gds"

# own models: the kit ships none usable for the 64x256 and the register file
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/chest.bumps.toml"
built = "build/flow/floorplan/bumps.toml"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_seq.u_regs.acknowledge", "u_seq.u_match.busy", "u_seq.u_queue.datapath_idle"]
reason = "the request and acknowledge of the register handshake and the busy and datapath-idle status bits, each through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_clk_reset_sync.stage", "u_cdc.u_pclk_core_reset_sync.stage"]
modes = ["func"]
reason = "rst_n into the three-stage clk reset synchronizer and the two-stage synchronizer that carries it into pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_cdc.u_clk_apb_reset_sync.stage", "u_cdc.u_pclk_reset_sync.stage"]
modes = ["func"]
reason = "presetn into the two-stage pclk reset synchronizer and the three-stage synchronizer that carries it into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data"]
reason = "the request word (address, write data, coefficient word) is loaded at the pclk edge that raises the request and held until the next request, which rises only after the clk side has dropped the acknowledge or been reset, through presetn too because it has no reset, and the clk side reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_regs.response_data"]
reason = "the response word is loaded at or before the clk edge that raises the acknowledge and held until the next request is performed, through rst_n too because it has no reset, and the pclk side takes it only after the synchronized acknowledge"

# The occasion match needs n mod 2560 (the longest period), which follows from
# n mod 512 and n mod 5. frame x 10 x 2^mu mod 512 depends on frame[7:0] alone,
# and frame x 10 is 0 mod 5, so frame bits 8 and 9 never change a match.
[[allow]]
what = "unread_input"
names = ["re_frame[8]", "re_frame[9]"]
reason = "occasion periods divide 2560 slots, so only the frame number's low 8 bits enter the slot number modulo 2560"
