include = "signoff/itp.limits.toml"
design = "design.json"
# 36,000 cells and 22 macros take several times the default tool time-outs.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

# The committed hand-off views must equal the ones that make handoff has
# just written from the final database.
[[rebuilt]]
committed = "handoff/itp.lef"
built = "build/handoff/itp.lef"

[[rebuilt]]
committed = "handoff/itp_*.lib"
built = "build/handoff/itp_*.lib"

[[rebuilt]]
committed = "handoff/itp_*.sdc"
built = "build/handoff/itp_*.sdc"

[[rebuilt]]
committed = "handoff/itp.pin_order"
built = "build/handoff/itp.pin_order"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["req_pc[0]", "req_pc[1]"]
reason = "branch addresses are 4-byte aligned, so the fields of the specification never read bits 1 and 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.cnt_req", "u_core_registers.cfg_ack", "u_core_registers.cnt_ack", "rslv_ready_reg"]
reason = "handshake request and acknowledge levels and the core reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_data", "u_core_registers.cnt_data"]
reason = "held configuration and counter snapshot, loaded under the synchronized request and acknowledge"

[[coverage.exclude]]
module = "itp_train_select"
text = ["end else if (not_recent_onehot != 8'd0) begin"]
reason = "the fallback victim needs all eight recent bits set, which never happens: an update that would set the eighth clears the other seven, and the clearing sweep leaves them all clear"
