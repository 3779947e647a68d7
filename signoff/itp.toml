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
committed = "handoff/itp.pin_order"
built = "build/handoff/itp.pin_order"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["req_pc[0]", "req_pc[1]", "req_pc[21]", "req_pc[22]", "req_pc[23]", "req_pc[24]", "req_pc[25]", "req_pc[26]", "req_pc[27]", "req_pc[28]", "req_pc[29]", "req_pc[30]", "req_pc[31]", "req_pc[32]", "req_pc[33]", "req_pc[34]", "req_pc[35]", "req_pc[36]", "req_pc[37]", "req_pc[38]", "req_pc[39]", "req_pc[40]", "req_pc[41]", "req_pc[42]", "req_pc[43]", "req_pc[44]", "req_pc[45]"]
reason = "the set, tag and hash of the specification read only req_pc[20:2], so bits 1 to 0 and 45 to 21 have no load"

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
