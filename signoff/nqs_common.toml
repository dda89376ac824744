# Modes, macros, exceptions and crossings that the release and its ECO share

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

# With scan_en = 1 no scanned register loads a functional input, and through the shift the tester holds those inputs
# steady and masks the functional outputs. Their hold budget is what the tester needs: an input does not change within
# 10% of scan_clk after its rising edge, and an output keeps its value until 10% before the next one.
[[timing.port]]
name = ["te*", "ring_in_*", "ring_out_*", "rx0_data", "rx0_frame", "rx1_data", "rx1_frame",
        "tx0_data", "tx0_frame", "tx1_data", "tx1_frame", "tx0_clk", "tx1_clk"]
modes = ["shift"]
input_pct = [10, 40]
output_pct = [10, 40]

# The power mesh reaches M9, above the signal layers.
[routing]
top_supply_layer = "M9"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out stays tied low in the RTL"

# Completion bits that the interface specification fixes at 0: DW1, DW2 (the
# transport engine fills in SQ head and SQ ID) and the phase bit.
[[allow]]
what = "constant_output"
names = ["te0_cpl_data[32]", "te0_cpl_data[33]", "te0_cpl_data[34]", "te0_cpl_data[35]", "te0_cpl_data[36]",
         "te0_cpl_data[37]", "te0_cpl_data[38]", "te0_cpl_data[39]", "te0_cpl_data[40]", "te0_cpl_data[41]",
         "te0_cpl_data[42]", "te0_cpl_data[43]", "te0_cpl_data[44]", "te0_cpl_data[45]", "te0_cpl_data[46]",
         "te0_cpl_data[47]", "te0_cpl_data[48]", "te0_cpl_data[49]", "te0_cpl_data[50]", "te0_cpl_data[51]",
         "te0_cpl_data[52]", "te0_cpl_data[53]", "te0_cpl_data[54]", "te0_cpl_data[55]", "te0_cpl_data[56]",
         "te0_cpl_data[57]", "te0_cpl_data[58]", "te0_cpl_data[59]", "te0_cpl_data[60]", "te0_cpl_data[61]",
         "te0_cpl_data[62]", "te0_cpl_data[63]", "te0_cpl_data[64]", "te0_cpl_data[65]", "te0_cpl_data[66]",
         "te0_cpl_data[67]", "te0_cpl_data[68]", "te0_cpl_data[69]", "te0_cpl_data[70]", "te0_cpl_data[71]",
         "te0_cpl_data[72]", "te0_cpl_data[73]", "te0_cpl_data[74]", "te0_cpl_data[75]", "te0_cpl_data[76]",
         "te0_cpl_data[77]", "te0_cpl_data[78]", "te0_cpl_data[79]", "te0_cpl_data[80]", "te0_cpl_data[81]",
         "te0_cpl_data[82]", "te0_cpl_data[83]", "te0_cpl_data[84]", "te0_cpl_data[85]", "te0_cpl_data[86]",
         "te0_cpl_data[87]", "te0_cpl_data[88]", "te0_cpl_data[89]", "te0_cpl_data[90]", "te0_cpl_data[91]",
         "te0_cpl_data[92]", "te0_cpl_data[93]", "te0_cpl_data[94]", "te0_cpl_data[95]", "te0_cpl_data[112]",
         "te1_cpl_data[32]", "te1_cpl_data[33]", "te1_cpl_data[34]", "te1_cpl_data[35]", "te1_cpl_data[36]",
         "te1_cpl_data[37]", "te1_cpl_data[38]", "te1_cpl_data[39]", "te1_cpl_data[40]", "te1_cpl_data[41]",
         "te1_cpl_data[42]", "te1_cpl_data[43]", "te1_cpl_data[44]", "te1_cpl_data[45]", "te1_cpl_data[46]",
         "te1_cpl_data[47]", "te1_cpl_data[48]", "te1_cpl_data[49]", "te1_cpl_data[50]", "te1_cpl_data[51]",
         "te1_cpl_data[52]", "te1_cpl_data[53]", "te1_cpl_data[54]", "te1_cpl_data[55]", "te1_cpl_data[56]",
         "te1_cpl_data[57]", "te1_cpl_data[58]", "te1_cpl_data[59]", "te1_cpl_data[60]", "te1_cpl_data[61]",
         "te1_cpl_data[62]", "te1_cpl_data[63]", "te1_cpl_data[64]", "te1_cpl_data[65]", "te1_cpl_data[66]",
         "te1_cpl_data[67]", "te1_cpl_data[68]", "te1_cpl_data[69]", "te1_cpl_data[70]", "te1_cpl_data[71]",
         "te1_cpl_data[72]", "te1_cpl_data[73]", "te1_cpl_data[74]", "te1_cpl_data[75]", "te1_cpl_data[76]",
         "te1_cpl_data[77]", "te1_cpl_data[78]", "te1_cpl_data[79]", "te1_cpl_data[80]", "te1_cpl_data[81]",
         "te1_cpl_data[82]", "te1_cpl_data[83]", "te1_cpl_data[84]", "te1_cpl_data[85]", "te1_cpl_data[86]",
         "te1_cpl_data[87]", "te1_cpl_data[88]", "te1_cpl_data[89]", "te1_cpl_data[90]", "te1_cpl_data[91]",
         "te1_cpl_data[92]", "te1_cpl_data[93]", "te1_cpl_data[94]", "te1_cpl_data[95]", "te1_cpl_data[112]",
         "te2_cpl_data[32]", "te2_cpl_data[33]", "te2_cpl_data[34]", "te2_cpl_data[35]", "te2_cpl_data[36]",
         "te2_cpl_data[37]", "te2_cpl_data[38]", "te2_cpl_data[39]", "te2_cpl_data[40]", "te2_cpl_data[41]",
         "te2_cpl_data[42]", "te2_cpl_data[43]", "te2_cpl_data[44]", "te2_cpl_data[45]", "te2_cpl_data[46]",
         "te2_cpl_data[47]", "te2_cpl_data[48]", "te2_cpl_data[49]", "te2_cpl_data[50]", "te2_cpl_data[51]",
         "te2_cpl_data[52]", "te2_cpl_data[53]", "te2_cpl_data[54]", "te2_cpl_data[55]", "te2_cpl_data[56]",
         "te2_cpl_data[57]", "te2_cpl_data[58]", "te2_cpl_data[59]", "te2_cpl_data[60]", "te2_cpl_data[61]",
         "te2_cpl_data[62]", "te2_cpl_data[63]", "te2_cpl_data[64]", "te2_cpl_data[65]", "te2_cpl_data[66]",
         "te2_cpl_data[67]", "te2_cpl_data[68]", "te2_cpl_data[69]", "te2_cpl_data[70]", "te2_cpl_data[71]",
         "te2_cpl_data[72]", "te2_cpl_data[73]", "te2_cpl_data[74]", "te2_cpl_data[75]", "te2_cpl_data[76]",
         "te2_cpl_data[77]", "te2_cpl_data[78]", "te2_cpl_data[79]", "te2_cpl_data[80]", "te2_cpl_data[81]",
         "te2_cpl_data[82]", "te2_cpl_data[83]", "te2_cpl_data[84]", "te2_cpl_data[85]", "te2_cpl_data[86]",
         "te2_cpl_data[87]", "te2_cpl_data[88]", "te2_cpl_data[89]", "te2_cpl_data[90]", "te2_cpl_data[91]",
         "te2_cpl_data[92]", "te2_cpl_data[93]", "te2_cpl_data[94]", "te2_cpl_data[95]", "te2_cpl_data[112]",
         "te3_cpl_data[32]", "te3_cpl_data[33]", "te3_cpl_data[34]", "te3_cpl_data[35]", "te3_cpl_data[36]",
         "te3_cpl_data[37]", "te3_cpl_data[38]", "te3_cpl_data[39]", "te3_cpl_data[40]", "te3_cpl_data[41]",
         "te3_cpl_data[42]", "te3_cpl_data[43]", "te3_cpl_data[44]", "te3_cpl_data[45]", "te3_cpl_data[46]",
         "te3_cpl_data[47]", "te3_cpl_data[48]", "te3_cpl_data[49]", "te3_cpl_data[50]", "te3_cpl_data[51]",
         "te3_cpl_data[52]", "te3_cpl_data[53]", "te3_cpl_data[54]", "te3_cpl_data[55]", "te3_cpl_data[56]",
         "te3_cpl_data[57]", "te3_cpl_data[58]", "te3_cpl_data[59]", "te3_cpl_data[60]", "te3_cpl_data[61]",
         "te3_cpl_data[62]", "te3_cpl_data[63]", "te3_cpl_data[64]", "te3_cpl_data[65]", "te3_cpl_data[66]",
         "te3_cpl_data[67]", "te3_cpl_data[68]", "te3_cpl_data[69]", "te3_cpl_data[70]", "te3_cpl_data[71]",
         "te3_cpl_data[72]", "te3_cpl_data[73]", "te3_cpl_data[74]", "te3_cpl_data[75]", "te3_cpl_data[76]",
         "te3_cpl_data[77]", "te3_cpl_data[78]", "te3_cpl_data[79]", "te3_cpl_data[80]", "te3_cpl_data[81]",
         "te3_cpl_data[82]", "te3_cpl_data[83]", "te3_cpl_data[84]", "te3_cpl_data[85]", "te3_cpl_data[86]",
         "te3_cpl_data[87]", "te3_cpl_data[88]", "te3_cpl_data[89]", "te3_cpl_data[90]", "te3_cpl_data[91]",
         "te3_cpl_data[92]", "te3_cpl_data[93]", "te3_cpl_data[94]", "te3_cpl_data[95]", "te3_cpl_data[112]"]
reason = "DW1, DW2 and the phase bit of every completion are 0 at the te ports, as the interface specification's completion stream table states"

# Receive data wires 40 to 48 carry DW1, CID[15:8] and P of a completion, which
# the block does not read (interface specification, Completions).
[[allow]]
what = "unread_input"
names = ["rx0_data[40]", "rx0_data[41]", "rx0_data[42]", "rx0_data[43]", "rx0_data[44]", "rx0_data[45]", "rx0_data[46]", "rx0_data[47]", "rx0_data[48]", "rx1_data[40]", "rx1_data[41]", "rx1_data[42]", "rx1_data[43]", "rx1_data[44]", "rx1_data[45]", "rx1_data[46]", "rx1_data[47]", "rx1_data[48]"]
reason = "these receive wires carry only completion fields that the block does not use: DW1, the drive copy in CID and the phase bit"

# Crossings between the core clocks and rx0_clk, rx1_clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "ring_rst_n"]
reason = "reset ports, asserted at once and released through a two-stage synchronizer in each domain they reach"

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
