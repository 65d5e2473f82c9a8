include = "signoff/honeydew_art_b0.limits.toml"
design = "build/honeydew_art_b0/design.json"
patience = 4

[files]
synth = "build/honeydew_art_b0/1_synth.v"
odb = "build/honeydew_art_b0/8_final.odb"
gds = "build/honeydew_art_b0/8_final.gds"

# metal-only change of A0
[frozen]
start = "build/honeydew_art/8_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1", "M8", "M9"]

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# register handshake between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["access_req", "access_ack", "core_irq"]
reason = "request and acknowledge levels of the four-phase handshake and the interrupt level, each through a two-flop art_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
reason = "the core's synchronized reset state, seen by the ring node through a two-flop art_sync"

[[crossing]]
scheme = "qualified"
from = ["access_addr", "access_write", "access_wdata"]
reason = "ring request registers, loaded only when an access starts and held while access_req is high; the core takes them once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["answer_rdata", "answer_error"]
reason = "core answer registers, loaded only when an access is answered and held while access_ack is high; the ring takes them on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test mode bypasses the reset synchronizers so the tester controls reset, and both resets are held deasserted while the chains shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, asserted at once and released through art_reset_sync in their own domain"
