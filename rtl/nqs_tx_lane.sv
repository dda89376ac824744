// Transmit lane: lane queue, serializer, link state, credits and the DDR output stage.
// Bank read returns for this lane are written into a two-command queue in clk_core. The serializer
// runs in clk_tx (core_clk / 2, same source) and sends one flit per cycle: a command's four flits,
// then its inline data from the lane's write-data buffer, or a LINK flit when there is nothing to
// send. Every pin is a rising-edge and a falling-edge register recombined by an XOR, and the
// forwarded clock is built the same way on clk_tx90, so the I/O die sees it centered in each bit.
module nqs_tx_lane #(
  parameter int LANE = 0
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_tx,
  input  logic                     clk_tx90,
  input  logic                     rst_tx_n,
  input  logic                     reserve,
  output logic                     room,
  input  logic [3:0]               rdo_valid,
  input  logic [511:0]             rdo_data,
  input  nqs_pkg::rd_meta_t [3:0]  rdo_meta,
  output logic                     wd_rd_valid,
  output logic [7:0]               wd_rd_row,
  input  logic                     wd_rdo_valid,
  input  logic [255:0]             wd_rdo_data,
  output logic                     dslot_free_valid,
  output logic [4:0]               dslot_free_slot,
  input  logic [1:0]               io_state,
  input  logic [7:0]               io_cmd_count,
  input  logic                     io_cmd_count_valid,
  input  logic                     rx_reset_active,
  input  logic [23:0]              port_count,
  input  logic [15:0]              rcpt_count,
  output logic [1:0]               link_state,
  output logic [63:0]              tx_data,
  output logic [1:0]               tx_frame,
  output logic                     tx_clk_out
);

  localparam logic       LANE_BIT    = LANE[0];
  localparam logic [1:0] KIND_LINK   = 2'b00;
  localparam logic [1:0] KIND_HEAD   = 2'b01;
  localparam logic [1:0] KIND_BODY   = 2'b10;
  localparam logic [1:0] KIND_LAST   = 2'b11;
  localparam logic [1:0] STATE_RESET = 2'd0;
  localparam logic [1:0] STATE_INIT  = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;

  // core domain
  logic [3:0]             beat_hit;
  logic                   beat_valid;
  logic [127:0]           beat_data;
  nqs_pkg::rd_meta_t      beat_meta;
  logic [127:0]           beat_word;
  logic                   beat_first;
  logic                   write_entry;
  logic [1:0][3:0][127:0] queue_q;
  logic [1:0]             entry_has_data_q;
  logic [1:0][4:0]        entry_slot_q;
  logic [1:0][3:0]        entry_last_q;
  logic [1:0]             written_count_q;
  logic [1:0]             alloc_count_q;
  logic [1:0]             alloc_next;
  logic                   room_q;
  logic [7:0]             consumed_q;
  logic                   io_reset_seen_q;
  logic                   stream_seen_q;
  logic                   new_stream;
  logic                   fetch_active_q;
  logic [3:0]             fetch_row_q;
  logic [3:0]             rows_buffered;
  logic                   fetch_issue;
  logic                   fetch_last;
  logic                   fill_q;
  logic [1:0][255:0]      row_buffer_q;
  logic                   wd_rd_valid_q;
  logic [7:0]             wd_rd_row_q;
  logic                   dslot_free_valid_q;
  logic [4:0]             dslot_free_slot_q;

  // clk_tx domain
  logic [1:0]             link_state_q;
  logic                   reset_request_q;
  logic [3:0]             reset_flits_q;
  logic                   reset_done;
  logic [1:0]             state_next;
  logic                   in_command_q;
  logic [1:0]             command_beat_q;
  logic                   command_has_data_q;
  logic                   in_data_q;
  logic [3:0]             data_index_q;
  logic [3:0]             data_last_q;
  logic [4:0]             data_slot_q;
  logic [1:0]             done_count_q;
  logic [7:0]             sent_count_q;
  logic                   stream_id_q;
  logic [3:0]             rows_done_q;
  logic [3:0]             sideband_index_q;
  logic [7:0]             sideband_word_q;
  logic                   head;
  logic                   head_ready;
  logic                   credit_ok;
  logic                   boundary;
  logic                   start;
  logic                   sending_reset;
  logic [1:0]             queue_beat;
  logic [255:0]           data_row;
  logic [127:0]           link_word;
  logic [1:0]             flit_kind;
  logic [127:0]           flit_data;
  logic [1:0]             sideband_port;
  logic [7:0]             fresh_word;
  logic [7:0]             current_word;
  logic [1:0]             sideband_bits;
  logic [65:0]            flit_low;
  logic [65:0]            flit_high;
  logic [65:0]            rise_q;
  logic [65:0]            high_q;
  logic [65:0]            fall_q;
  logic                   reset_once_q;
  logic                   reset_twice_q;
  logic                   clock_rise_q;
  logic                   clock_fall_q;
  logic                   core_flag_q;

  // lane queue write, at most one bank streams to a lane at a time
  always_comb begin
    beat_data = '0;
    beat_meta = '0;
    for (int b = 0; b < 4; b++) begin
      beat_hit[b] = rdo_valid[b] && (rdo_meta[b].lane == LANE_BIT);
      if (beat_hit[b]) begin
        beat_data = beat_data | rdo_data[128*b +: 128];
        beat_meta = beat_meta | rdo_meta[b];
      end
    end
  end

  assign beat_valid      = |beat_hit;
  assign beat_first      = beat_meta.beat == 2'd0;
  assign write_entry     = written_count_q[0] ^ !beat_first;

  // The I/O die gets {4'h0, drive, tag} in place of the host CID. The four
  // zero bits are forced when the flit is sent, so no queue register is constant.
  always_comb begin
    beat_word = beat_data;
    if (beat_first) begin
      beat_word[27:16] = {beat_meta.drive, beat_meta.tag};
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      queue_q[write_entry][beat_meta.beat] <= beat_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid && beat_first) begin
      entry_has_data_q[write_entry] <= beat_meta.has_data;
      entry_slot_q[write_entry]     <= beat_meta.data_slot;
      entry_last_q[write_entry]     <= beat_meta.data_flits[3:0] - 4'd1;
    end
  end

  // queue entries: reserved by a pick, filled from beat 0, freed by the serializer
  assign alloc_next = alloc_count_q + {1'b0, reserve};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc_count_q   <= '0;
      written_count_q <= '0;
      room_q          <= 1'b0;
    end else begin
      alloc_count_q <= alloc_next;
      room_q        <= rst_tx_n && ((alloc_next - done_count_q) < 2'd2);
      if (beat_valid && beat_first) begin
        written_count_q <= written_count_q + 2'd1;
      end
    end
  end

  assign room = room_q;

  // The core domain reads clk_tx registers only once rst_tx_n has released,
  // because they reset a few cycles after the core registers do.

  // The I/O die's consumed count is taken as 0 outside RUN, so a report from
  // before its reset cannot grant credit after ours.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !rst_tx_n || (link_state_q != STATE_RUN)) begin
      consumed_q <= '0;
    end else if (io_cmd_count_valid) begin
      consumed_q <= io_cmd_count;
    end
  end

  // INIT waits for the I/O die's reset code received since the lane last left
  // RUN, so a RUN report from before our reset cannot end INIT early. The I/O
  // die holds every reset code for at least 16 flits, so the handshake sees it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !rst_tx_n || (link_state_q == STATE_RUN)) begin
      io_reset_seen_q <= 1'b0;
    end else if (io_cmd_count_valid && (io_state == STATE_RESET)) begin
      io_reset_seen_q <= 1'b1;
    end
  end

  // Inline data fetch. The serializer toggles stream_id_q when a command with
  // data starts, and its rows are then read two ahead into a pair of row buffers.
  assign new_stream    = stream_id_q != stream_seen_q;
  assign rows_buffered = fetch_row_q - rows_done_q;
  assign fetch_issue   = fetch_active_q && !new_stream && (rows_buffered < 4'd2);
  assign fetch_last    = fetch_row_q[2:0] == data_last_q[3:1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !rst_tx_n) begin
      stream_seen_q      <= 1'b0;
      fetch_active_q     <= 1'b0;
      fetch_row_q        <= '0;
      fill_q             <= 1'b0;
      wd_rd_valid_q      <= 1'b0;
      dslot_free_valid_q <= 1'b0;
    end else begin
      wd_rd_valid_q      <= fetch_issue;
      dslot_free_valid_q <= fetch_issue && fetch_last;
      if (new_stream) begin
        stream_seen_q  <= stream_id_q;
        fetch_active_q <= 1'b1;
        fetch_row_q    <= '0;
      end else if (fetch_issue) begin
        fetch_row_q <= fetch_row_q + 4'd1;
        if (fetch_last) begin
          fetch_active_q <= 1'b0;
        end
      end
      if (new_stream) begin
        fill_q <= 1'b0;
      end else if (wd_rdo_valid) begin
        fill_q <= ~fill_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_issue) begin
      wd_rd_row_q       <= {data_slot_q, fetch_row_q[2:0]};
      dslot_free_slot_q <= data_slot_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (wd_rdo_valid) begin
      row_buffer_q[fill_q] <= wd_rdo_data;
    end
  end

  assign wd_rd_valid      = wd_rd_valid_q;
  assign wd_rd_row        = wd_rd_row_q;
  assign dslot_free_valid = dslot_free_valid_q;
  assign dslot_free_slot  = dslot_free_slot_q;

  // Link state: changes only between units, so a command or its data is
  // never cut by an rx reset
  assign head       = done_count_q[0];
  assign head_ready = written_count_q != done_count_q;
  assign credit_ok  = (sent_count_q - consumed_q) < 8'd16;
  assign boundary   = !in_command_q && !in_data_q;

  // An rx reset whose handshake ends while a unit is still being sent must
  // still give the reset code afterwards, so the request is held until the
  // lane reaches RESET. The reset code then lasts at least 16 flits.
  assign reset_done = !rx_reset_active && !reset_request_q && (reset_flits_q == 4'hF);

  always_comb begin
    state_next = link_state_q;
    if (boundary) begin
      case (link_state_q)
        STATE_RESET: begin
          if (reset_done) begin
            state_next = STATE_INIT;
          end
        end
        STATE_INIT: begin
          if (rx_reset_active || reset_request_q) begin
            state_next = STATE_RESET;
          end else if (io_reset_seen_q && ((io_state == STATE_INIT) || (io_state == STATE_RUN))) begin
            state_next = STATE_RUN;
          end
        end
        default: begin
          if (rx_reset_active || reset_request_q) begin
            state_next = STATE_RESET;
          end else if (io_state == STATE_RESET) begin
            state_next = STATE_INIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      reset_request_q <= 1'b0;
      reset_flits_q   <= '0;
    end else begin
      if (rx_reset_active && (link_state_q != STATE_RESET)) begin
        reset_request_q <= 1'b1;
      end else if (link_state_q == STATE_RESET) begin
        reset_request_q <= 1'b0;
      end

      if (link_state_q != STATE_RESET) begin
        reset_flits_q <= '0;
      end else if (reset_flits_q != 4'hF) begin
        reset_flits_q <= reset_flits_q + 4'd1;
      end
    end
  end

  assign start         = boundary && (state_next == STATE_RUN) && head_ready && credit_ok;
  assign sending_reset = boundary && (state_next == STATE_RESET);

  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      link_state_q       <= STATE_RESET;
      in_command_q       <= 1'b0;
      command_beat_q     <= '0;
      command_has_data_q <= 1'b0;
      in_data_q          <= 1'b0;
      data_index_q       <= '0;
      data_last_q        <= '0;
      data_slot_q        <= '0;
      done_count_q       <= '0;
      stream_id_q        <= 1'b0;
      rows_done_q        <= '0;
    end else begin
      link_state_q <= state_next;
      if (start) begin
        in_command_q       <= 1'b1;
        command_beat_q     <= 2'd1;
        command_has_data_q <= entry_has_data_q[head];
        if (entry_has_data_q[head]) begin
          data_last_q <= entry_last_q[head];
          data_slot_q <= entry_slot_q[head];
          stream_id_q <= ~stream_id_q;
          rows_done_q <= '0;
        end
      end else if (in_command_q) begin
        command_beat_q <= command_beat_q + 2'd1;
        if (command_beat_q == 2'd3) begin
          in_command_q <= 1'b0;
          done_count_q <= done_count_q + 2'd1;
          in_data_q    <= command_has_data_q;
          data_index_q <= '0;
        end
      end else if (in_data_q) begin
        data_index_q <= data_index_q + 4'd1;
        if (data_index_q[0]) begin
          rows_done_q <= rows_done_q + 4'd1;
        end
        if (data_index_q == data_last_q) begin
          in_data_q <= 1'b0;
        end
      end
    end
  end

  // The INIT flits after a core reset carry the core reset flag, so the I/O
  // die can tell a core reset from a reset of our receive lane.
  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      core_flag_q <= 1'b1;
    end else if (state_next == STATE_RUN) begin
      core_flag_q <= 1'b0;
    end
  end

  // command credits restart from zero on every entry to INIT
  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n || (state_next != STATE_RUN)) begin
      sent_count_q <= '0;
    end else if (start) begin
      sent_count_q <= sent_count_q + 8'd1;
    end
  end

  assign link_state = link_state_q;

  // flit select
  assign queue_beat = start ? 2'd0 : command_beat_q;
  assign data_row   = row_buffer_q[data_index_q[1]];
  assign link_word  = {64'b0, rcpt_count,
                       2'b0, port_count[23:18], 2'b0, port_count[17:12],
                       2'b0, port_count[11:6], 2'b0, port_count[5:0],
                       13'b0, core_flag_q && (state_next == STATE_INIT), state_next};

  always_comb begin
    flit_kind = KIND_LINK;
    flit_data = link_word;
    if (in_command_q) begin
      flit_data = queue_q[head][queue_beat];
      if ((command_beat_q == 2'd3) && !command_has_data_q) begin
        flit_kind = KIND_LAST;
      end else begin
        flit_kind = KIND_BODY;
      end
    end else if (in_data_q) begin
      flit_data = data_index_q[0] ? data_row[255:128] : data_row[127:0];
      if (data_index_q == data_last_q) begin
        flit_kind = KIND_LAST;
      end else begin
        flit_kind = KIND_BODY;
      end
    end else if (start) begin
      flit_data        = queue_q[head][queue_beat];
      flit_data[31:28] = 4'h0;
      flit_kind        = KIND_HEAD;
    end else if (sending_reset) begin
      flit_data = '0;
    end
  end

  // Sideband: word w = {port w mod 4, its consumed count}, two bits a flit,
  // counted from the first flit after the reset code
  assign sideband_port = sideband_index_q[3:2];
  assign fresh_word    = {sideband_port, port_count[6*sideband_port +: 6]};
  assign current_word  = (sideband_index_q[1:0] == 2'd0) ? fresh_word : sideband_word_q;
  assign sideband_bits = sending_reset ? 2'b00 : current_word[2*sideband_index_q[1:0] +: 2];

  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n || sending_reset) begin
      sideband_index_q <= '0;
    end else begin
      sideband_index_q <= sideband_index_q + 4'd1;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (sideband_index_q[1:0] == 2'd0) begin
      sideband_word_q <= fresh_word;
    end
  end

  // DDR output registers, {frame, data}. A <= d0 ^ B on the rising edge and
  // B <= d1 ^ A on the falling edge, so the pin A ^ B shows d0 then d1. The
  // second bit-time is held from the rising edge so both halves come from one decision.
  assign flit_low  = {flit_kind, flit_data[63:0]};
  assign flit_high = {sideband_bits, flit_data[127:64]};

  // clk_tx rising edges seen in reset, one and two
  always_ff @(posedge clk_tx) begin
    if (rst_tx_n) begin
      reset_once_q  <= 1'b0;
      reset_twice_q <= 1'b0;
    end else begin
      reset_once_q  <= 1'b1;
      reset_twice_q <= reset_once_q;
    end
  end

  // In reset each register first copies the other, so the pins show 0 from
  // the next flit on and a reset code already running goes on. The falling
  // register finishes a flit whose rising edge ran normally, so that flit
  // goes out whole, and it looks only at the two flags, never at rst_tx_n,
  // so every bit makes the same choice. Both registers are cleared only once
  // the forwarded clock has stopped (A at the second rising edge in reset, B
  // at the falling edge after it), so they start from 0 at release. This
  // needs rst_tx_n low for three rising edges, which the shortest core reset
  // gives. After only two, the restarted forwarded clock would sample B.
  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      rise_q <= reset_once_q ? '0 : fall_q;
      high_q <= '0;
    end else begin
      rise_q <= flit_low ^ fall_q;
      high_q <= flit_high;
    end
  end

  always_ff @(negedge clk_tx) begin
    if (reset_twice_q) begin
      fall_q <= '0;
    end else if (reset_once_q) begin
      fall_q <= rise_q;
    end else begin
      fall_q <= high_q ^ rise_q;
    end
  end

  // Forwarded clock, the same stage on clk_tx90 with d0 = 1 and d1 = 0. In
  // reset the rising register clears and the falling one still follows it, so
  // a pulse in progress ends at its normal time and at most one more
  // normal-width pulse follows, over a flit that is whole or all 0. The pin
  // then stays low and the I/O die sees no clock edge until release (the
  // divider stops only after these registers have reset). The pin starts
  // toggling at the first clk_tx90 edge after release, while the data pins
  // still carry the reset code, so the I/O die's first flits are reset code.
  always_ff @(posedge clk_tx90) begin
    if (!rst_tx_n) begin
      clock_rise_q <= 1'b0;
    end else begin
      clock_rise_q <= ~clock_fall_q;
    end
  end

  always_ff @(negedge clk_tx90) begin
    clock_fall_q <= clock_rise_q;
  end

  nqs_ddr_out u_ddr_clk (.q_rise(clock_rise_q), .q_fall(clock_fall_q), .pad(tx_clk_out));

  // pins
  nqs_ddr_out u_ddr_data0 (.q_rise(rise_q[0]), .q_fall(fall_q[0]), .pad(tx_data[0]));
  nqs_ddr_out u_ddr_data1 (.q_rise(rise_q[1]), .q_fall(fall_q[1]), .pad(tx_data[1]));
  nqs_ddr_out u_ddr_data2 (.q_rise(rise_q[2]), .q_fall(fall_q[2]), .pad(tx_data[2]));
  nqs_ddr_out u_ddr_data3 (.q_rise(rise_q[3]), .q_fall(fall_q[3]), .pad(tx_data[3]));
  nqs_ddr_out u_ddr_data4 (.q_rise(rise_q[4]), .q_fall(fall_q[4]), .pad(tx_data[4]));
  nqs_ddr_out u_ddr_data5 (.q_rise(rise_q[5]), .q_fall(fall_q[5]), .pad(tx_data[5]));
  nqs_ddr_out u_ddr_data6 (.q_rise(rise_q[6]), .q_fall(fall_q[6]), .pad(tx_data[6]));
  nqs_ddr_out u_ddr_data7 (.q_rise(rise_q[7]), .q_fall(fall_q[7]), .pad(tx_data[7]));
  nqs_ddr_out u_ddr_data8 (.q_rise(rise_q[8]), .q_fall(fall_q[8]), .pad(tx_data[8]));
  nqs_ddr_out u_ddr_data9 (.q_rise(rise_q[9]), .q_fall(fall_q[9]), .pad(tx_data[9]));
  nqs_ddr_out u_ddr_data10 (.q_rise(rise_q[10]), .q_fall(fall_q[10]), .pad(tx_data[10]));
  nqs_ddr_out u_ddr_data11 (.q_rise(rise_q[11]), .q_fall(fall_q[11]), .pad(tx_data[11]));
  nqs_ddr_out u_ddr_data12 (.q_rise(rise_q[12]), .q_fall(fall_q[12]), .pad(tx_data[12]));
  nqs_ddr_out u_ddr_data13 (.q_rise(rise_q[13]), .q_fall(fall_q[13]), .pad(tx_data[13]));
  nqs_ddr_out u_ddr_data14 (.q_rise(rise_q[14]), .q_fall(fall_q[14]), .pad(tx_data[14]));
  nqs_ddr_out u_ddr_data15 (.q_rise(rise_q[15]), .q_fall(fall_q[15]), .pad(tx_data[15]));
  nqs_ddr_out u_ddr_data16 (.q_rise(rise_q[16]), .q_fall(fall_q[16]), .pad(tx_data[16]));
  nqs_ddr_out u_ddr_data17 (.q_rise(rise_q[17]), .q_fall(fall_q[17]), .pad(tx_data[17]));
  nqs_ddr_out u_ddr_data18 (.q_rise(rise_q[18]), .q_fall(fall_q[18]), .pad(tx_data[18]));
  nqs_ddr_out u_ddr_data19 (.q_rise(rise_q[19]), .q_fall(fall_q[19]), .pad(tx_data[19]));
  nqs_ddr_out u_ddr_data20 (.q_rise(rise_q[20]), .q_fall(fall_q[20]), .pad(tx_data[20]));
  nqs_ddr_out u_ddr_data21 (.q_rise(rise_q[21]), .q_fall(fall_q[21]), .pad(tx_data[21]));
  nqs_ddr_out u_ddr_data22 (.q_rise(rise_q[22]), .q_fall(fall_q[22]), .pad(tx_data[22]));
  nqs_ddr_out u_ddr_data23 (.q_rise(rise_q[23]), .q_fall(fall_q[23]), .pad(tx_data[23]));
  nqs_ddr_out u_ddr_data24 (.q_rise(rise_q[24]), .q_fall(fall_q[24]), .pad(tx_data[24]));
  nqs_ddr_out u_ddr_data25 (.q_rise(rise_q[25]), .q_fall(fall_q[25]), .pad(tx_data[25]));
  nqs_ddr_out u_ddr_data26 (.q_rise(rise_q[26]), .q_fall(fall_q[26]), .pad(tx_data[26]));
  nqs_ddr_out u_ddr_data27 (.q_rise(rise_q[27]), .q_fall(fall_q[27]), .pad(tx_data[27]));
  nqs_ddr_out u_ddr_data28 (.q_rise(rise_q[28]), .q_fall(fall_q[28]), .pad(tx_data[28]));
  nqs_ddr_out u_ddr_data29 (.q_rise(rise_q[29]), .q_fall(fall_q[29]), .pad(tx_data[29]));
  nqs_ddr_out u_ddr_data30 (.q_rise(rise_q[30]), .q_fall(fall_q[30]), .pad(tx_data[30]));
  nqs_ddr_out u_ddr_data31 (.q_rise(rise_q[31]), .q_fall(fall_q[31]), .pad(tx_data[31]));
  nqs_ddr_out u_ddr_data32 (.q_rise(rise_q[32]), .q_fall(fall_q[32]), .pad(tx_data[32]));
  nqs_ddr_out u_ddr_data33 (.q_rise(rise_q[33]), .q_fall(fall_q[33]), .pad(tx_data[33]));
  nqs_ddr_out u_ddr_data34 (.q_rise(rise_q[34]), .q_fall(fall_q[34]), .pad(tx_data[34]));
  nqs_ddr_out u_ddr_data35 (.q_rise(rise_q[35]), .q_fall(fall_q[35]), .pad(tx_data[35]));
  nqs_ddr_out u_ddr_data36 (.q_rise(rise_q[36]), .q_fall(fall_q[36]), .pad(tx_data[36]));
  nqs_ddr_out u_ddr_data37 (.q_rise(rise_q[37]), .q_fall(fall_q[37]), .pad(tx_data[37]));
  nqs_ddr_out u_ddr_data38 (.q_rise(rise_q[38]), .q_fall(fall_q[38]), .pad(tx_data[38]));
  nqs_ddr_out u_ddr_data39 (.q_rise(rise_q[39]), .q_fall(fall_q[39]), .pad(tx_data[39]));
  nqs_ddr_out u_ddr_data40 (.q_rise(rise_q[40]), .q_fall(fall_q[40]), .pad(tx_data[40]));
  nqs_ddr_out u_ddr_data41 (.q_rise(rise_q[41]), .q_fall(fall_q[41]), .pad(tx_data[41]));
  nqs_ddr_out u_ddr_data42 (.q_rise(rise_q[42]), .q_fall(fall_q[42]), .pad(tx_data[42]));
  nqs_ddr_out u_ddr_data43 (.q_rise(rise_q[43]), .q_fall(fall_q[43]), .pad(tx_data[43]));
  nqs_ddr_out u_ddr_data44 (.q_rise(rise_q[44]), .q_fall(fall_q[44]), .pad(tx_data[44]));
  nqs_ddr_out u_ddr_data45 (.q_rise(rise_q[45]), .q_fall(fall_q[45]), .pad(tx_data[45]));
  nqs_ddr_out u_ddr_data46 (.q_rise(rise_q[46]), .q_fall(fall_q[46]), .pad(tx_data[46]));
  nqs_ddr_out u_ddr_data47 (.q_rise(rise_q[47]), .q_fall(fall_q[47]), .pad(tx_data[47]));
  nqs_ddr_out u_ddr_data48 (.q_rise(rise_q[48]), .q_fall(fall_q[48]), .pad(tx_data[48]));
  nqs_ddr_out u_ddr_data49 (.q_rise(rise_q[49]), .q_fall(fall_q[49]), .pad(tx_data[49]));
  nqs_ddr_out u_ddr_data50 (.q_rise(rise_q[50]), .q_fall(fall_q[50]), .pad(tx_data[50]));
  nqs_ddr_out u_ddr_data51 (.q_rise(rise_q[51]), .q_fall(fall_q[51]), .pad(tx_data[51]));
  nqs_ddr_out u_ddr_data52 (.q_rise(rise_q[52]), .q_fall(fall_q[52]), .pad(tx_data[52]));
  nqs_ddr_out u_ddr_data53 (.q_rise(rise_q[53]), .q_fall(fall_q[53]), .pad(tx_data[53]));
  nqs_ddr_out u_ddr_data54 (.q_rise(rise_q[54]), .q_fall(fall_q[54]), .pad(tx_data[54]));
  nqs_ddr_out u_ddr_data55 (.q_rise(rise_q[55]), .q_fall(fall_q[55]), .pad(tx_data[55]));
  nqs_ddr_out u_ddr_data56 (.q_rise(rise_q[56]), .q_fall(fall_q[56]), .pad(tx_data[56]));
  nqs_ddr_out u_ddr_data57 (.q_rise(rise_q[57]), .q_fall(fall_q[57]), .pad(tx_data[57]));
  nqs_ddr_out u_ddr_data58 (.q_rise(rise_q[58]), .q_fall(fall_q[58]), .pad(tx_data[58]));
  nqs_ddr_out u_ddr_data59 (.q_rise(rise_q[59]), .q_fall(fall_q[59]), .pad(tx_data[59]));
  nqs_ddr_out u_ddr_data60 (.q_rise(rise_q[60]), .q_fall(fall_q[60]), .pad(tx_data[60]));
  nqs_ddr_out u_ddr_data61 (.q_rise(rise_q[61]), .q_fall(fall_q[61]), .pad(tx_data[61]));
  nqs_ddr_out u_ddr_data62 (.q_rise(rise_q[62]), .q_fall(fall_q[62]), .pad(tx_data[62]));
  nqs_ddr_out u_ddr_data63 (.q_rise(rise_q[63]), .q_fall(fall_q[63]), .pad(tx_data[63]));
  nqs_ddr_out u_ddr_frame0 (.q_rise(rise_q[64]), .q_fall(fall_q[64]), .pad(tx_frame[0]));
  nqs_ddr_out u_ddr_frame1 (.q_rise(rise_q[65]), .q_fall(fall_q[65]), .pad(tx_frame[1]));

endmodule
