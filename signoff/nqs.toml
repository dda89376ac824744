include = "signoff/nqs.limits.toml"
design = "design.json"

[files]
synth = "build/nqs/synth/nqs.v"
def = "build/nqs/final/nqs.def"
gds = "build/nqs/final/nqs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Shift mode
# The locked limits cover the functional mode only. In shift, core_clk still clocks the transmit divider and the
# tx_clk90 register and keeps its functional limits, and every data and scan port gets 40% of scan_clk outside.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["te*", "ring_in_*", "ring_out_*", "rx0_data", "rx0_frame", "rx1_data", "rx1_frame",
        "tx0_data", "tx0_frame", "tx1_data", "tx1_frame", "tx0_clk", "tx1_clk"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# The power mesh reaches M9, above the signal layers.
[routing]
top_supply_layer = "M9"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out stays tied low in the RTL"

# Crossings between the core clocks and rx0_clk, rx1_clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "ring_rst_n"]
reason = "reset ports, asserted at once and released through a two-stage synchronizer in each domain they reach"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "held by the tester in functional mode, and read only at SI pins that scan_en = 0 deselects"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.u_fifo.wr_gray_q", "u_rx*.u_fifo.rd_gray_q"]
reason = "Gray-coded pointers of the receive FIFOs, two stages in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.u_status.req_q", "u_rx*.u_status.ack_q",
        "u_ring.u_request.req_q", "u_ring.u_request.ack_q",
        "u_ring.u_response.req_q", "u_ring.u_response.ack_q"]
reason = "request and acknowledge toggles of the link status and ring handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.u_reset_handshake.phase_q", "u_rx*.u_reset_handshake.u_sync_phase.stage2_q",
        "u_rx*.u_reset_handshake.far_reset_q", "u_ring.u_reset_handshake.phase_q",
        "u_ring.u_reset_handshake.u_sync_phase.stage2_q", "u_ring.u_reset_handshake.far_reset_q"]
reason = "phase, echo and reset flag of the ordered reset handshakes, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.u_fifo.mem_q"]
to = ["u_rx*.u_fifo.out_data_q"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.u_status.held_q", "u_ring.u_request.held_q", "u_ring.u_response.held_q"]
to = ["u_rx*.u_status.dst_data_q", "u_ring.u_request.dst_data_q", "u_ring.u_response.dst_data_q"]
reason = "held data, loaded while the request is idle and taken only when the synchronized request toggles"
