// Register ring node. Frames of seven bytes pass through in clk_ring with two cycles of latency.
// A frame with hop 0 is ours and is performed on the configuration registers in clk_core through
// a request/acknowledge handshake, after which the node sends the response frame. The registers
// live in the core domain, so a ring reset drops only the frame and request in progress.
module nqs_ring #(
  parameter int NUM_NS = 32
) (
  input  logic                clk_ring,
  input  logic                rst_ring_n,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  input  logic                clk_core,
  input  logic                rst_core_n,
  output logic [NUM_NS-1:0]   ns_enable,
  output logic [NUM_NS*4-1:0] ns_drive,
  output logic [NUM_NS*8-1:0] ns_quantum,
  input  logic [NUM_NS-1:0]   ns_hold,
  input  logic [3:0]          link_state,
  input  logic                dispatch_pulse,
  input  logic                cpl_pulse,
  input  logic                err_pulse
);

  localparam logic [7:0]  OP_WRITE     = 8'h01;
  localparam logic [7:0]  OP_READ      = 8'h02;
  localparam logic [7:0]  HOP_RESPONSE = 8'hFF;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_STATUS  = 8'h01;
  localparam logic [7:0]  ADDR_DISP    = 8'h02;
  localparam logic [7:0]  ADDR_CPL     = 8'h03;
  localparam logic [7:0]  ADDR_ERRORS  = 8'h04;
  localparam logic [31:0] ID_VALUE     = 32'h4E515301;
  localparam logic [2:0]  WAKE_CYCLES  = 3'd5;

  // ring domain
  logic [2:0]  wake_count_q;
  logic        awake;
  logic        deaf_frame_q;
  logic        in_valid_q;
  logic [7:0]  in_data_q;
  logic        in_frame_q;
  logic [2:0]  byte_index_q;
  logic        forward_q;
  logic        own_q;
  logic        first_byte;
  logic        forward_byte;
  logic [7:0]  forward_data;
  logic        frame_done;
  logic [7:0]  request_op_q;
  logic [7:0]  request_addr_q;
  logic        request_bit0_q;
  logic [3:0]  request_drive_q;
  logic [7:0]  request_quantum_q;
  logic        request_take;
  logic        request_pending_q;
  logic        request_waiting;
  logic        request_load;
  logic        request_idle;
  logic        node_busy;
  logic        awaiting_q;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_pending_q;
  logic        response_start;
  logic        response_active_q;
  logic [2:0]  response_index_q;
  logic [7:0]  response_byte;
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic        far_run;
  logic        far_clear;
  logic        far_stopped;
  logic        ring_run_q;

  // core domain
  logic                    core_run;
  logic                    core_clear;
  logic                    command_valid;
  logic [28:0]             command;
  logic [7:0]              command_op;
  logic [7:0]              command_addr;
  logic [7:0]              command_quantum;
  logic [3:0]              command_drive;
  logic                    command_bit0;
  logic                    access_q;
  logic                    is_write;
  logic                    is_read;
  logic [NUM_NS-1:0]       cfg_select;
  logic                    cfg_enable;
  logic [3:0]              cfg_drive;
  logic [7:0]              cfg_quantum;
  logic                    cfg_hold;
  logic [NUM_NS-1:0]       cfg_select_q;
  logic                    cfg_enable_q;
  logic [3:0]              cfg_drive_q;
  logic [7:0]              cfg_quantum_q;
  logic                    cfg_hold_q;
  logic                    cfg_hit;
  logic                    dispatch_q;
  logic                    cpl_q;
  logic                    err_q;
  logic                    refused;
  logic                    cfg_write;
  logic [31:0]             read_value;
  logic [NUM_NS-1:0]       enable_q;
  logic [NUM_NS-1:0][3:0]  drive_q;
  logic [NUM_NS-1:0][7:0]  quantum_q;
  logic                    map_refused_q;
  logic [31:0]             dispatched_q;
  logic [31:0]             completed_q;
  logic [31:0]             errors_q;
  logic                    reply_ready_q;
  logic [31:0]             reply_data_q;
  logic                    reply_idle;

  // After a ring reset the node takes frames again from the eighth ring_clk
  // cycle after ring_rst_n rises (two of them pass in the reset synchronizer),
  // and a frame that starts earlier is dropped whole.
  assign awake = wake_count_q == WAKE_CYCLES;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      wake_count_q <= '0;
    end else if (!awake) begin
      wake_count_q <= wake_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      deaf_frame_q <= 1'b0;
    end else begin
      deaf_frame_q <= ring_in_valid && (!awake || deaf_frame_q);
    end
  end

  // input register, edge 1
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid && awake && !deaf_frame_q;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data_q <= ring_in_data;
  end

  // frame position, where a gap in valid ends the frame and drops the rest
  assign first_byte = in_valid_q && !in_frame_q;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || !in_valid_q) begin
      in_frame_q   <= 1'b0;
      byte_index_q <= '0;
      forward_q    <= 1'b0;
      own_q        <= 1'b0;
    end else if (!in_frame_q) begin
      in_frame_q   <= 1'b1;
      byte_index_q <= 3'd1;
      forward_q    <= in_data_q != 8'h00;
      own_q        <= in_data_q == 8'h00;
    end else begin
      byte_index_q <= byte_index_q + 3'd1;
      if (byte_index_q == 3'd6) begin
        in_frame_q <= 1'b0;
      end
    end
  end

  // forwarding: hop - 1, responses unchanged
  assign forward_byte = first_byte ? (in_data_q != 8'h00) : (in_valid_q && forward_q);

  always_comb begin
    forward_data = in_data_q;
    if (first_byte && (in_data_q != HOP_RESPONSE)) begin
      forward_data = in_data_q - 8'd1;
    end
  end

  // Our frame: op and address, held until the response leaves, and the data
  // fields that a write can use (enable, drive, quantum and the W1C bit). The
  // node serves one frame at a time and ignores frames for it while busy.
  assign node_busy = request_pending_q || awaiting_q || response_pending_q || response_active_q;

  always_ff @(posedge clk_ring) begin
    if (in_valid_q && in_frame_q && own_q && !node_busy) begin
      if (byte_index_q == 3'd1) begin
        request_op_q <= in_data_q;
      end
      if (byte_index_q == 3'd2) begin
        request_addr_q <= in_data_q;
      end
      if (byte_index_q == 3'd3) begin
        request_bit0_q <= in_data_q[0];
      end
      if (byte_index_q == 3'd4) begin
        request_drive_q <= in_data_q[3:0];
      end
      if (byte_index_q == 3'd5) begin
        request_quantum_q <= in_data_q;
      end
    end
  end

  // A request that ends while the crossing is stopped (a core reset) is
  // dropped. One that ends later in the reset handshake waits for it, so a
  // frame sent just after a core reset is still answered. A request already
  // passed to the core side is lost by the handshake and gets no response.
  assign far_stopped     = !far_run && !far_clear;
  assign frame_done      = in_valid_q && in_frame_q && own_q && (byte_index_q == 3'd6);
  assign request_take    = frame_done && !node_busy && !far_stopped && ((request_op_q == OP_WRITE) || (request_op_q == OP_READ));
  assign request_waiting = request_take || request_pending_q;
  assign request_load    = request_waiting && request_idle;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request_pending_q <= 1'b0;
    end else begin
      request_pending_q <= request_waiting && !request_idle;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || far_clear) begin
      awaiting_q <= 1'b0;
    end else if (request_load) begin
      awaiting_q <= 1'b1;
    end else if (response_valid) begin
      awaiting_q <= 1'b0;
    end
  end

  // Response frame, started as soon as no frame is passing. A frame that
  // arrives while it goes out is lost, but the master's 16 idle cycles after a
  // request leave room for the handshake and the seven bytes.
  assign response_start = (response_pending_q || response_valid) && !response_active_q && !in_valid_q && !in_frame_q;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      response_pending_q <= 1'b0;
    end else begin
      response_pending_q <= (response_pending_q || response_valid) && !response_start;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      response_active_q <= 1'b0;
      response_index_q  <= '0;
    end else if (response_start) begin
      response_active_q <= 1'b1;
      response_index_q  <= '0;
    end else if (response_active_q) begin
      response_index_q <= response_index_q + 3'd1;
      if (response_index_q == 3'd6) begin
        response_active_q <= 1'b0;
      end
    end
  end

  always_comb begin
    case (response_index_q)
      3'd0:    response_byte = HOP_RESPONSE;
      3'd1:    response_byte = request_op_q | 8'h80;
      3'd2:    response_byte = request_addr_q;
      3'd3:    response_byte = response_data[7:0];
      3'd4:    response_byte = response_data[15:8];
      3'd5:    response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase
  end

  // output register, edge 2
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= response_active_q || forward_byte;
    end
  end

  always_ff @(posedge clk_ring) begin
    out_data_q <= response_active_q ? response_byte : forward_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // crossing
  nqs_reset_handshake u_reset_handshake (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_far    (clk_ring),
    .rst_far_n  (rst_ring_n),
    .core_run   (core_run),
    .core_clear (core_clear),
    .far_run    (far_run),
    .far_clear  (far_clear)
  );

  // The request source stops on a flopped copy of rst_ring_n. The reset
  // asserts asynchronously, and through logic alone it could hold part of the
  // word at the edge where the toggle loads. A request that loads at that
  // edge loads whole, as if the reset had come one edge later.
  always_ff @(posedge clk_ring) begin
    ring_run_q <= rst_ring_n;
  end

  nqs_handshake_sync #(
    .WIDTH (29)
  ) u_request (
    .clk_src   (clk_ring),
    .src_run   (far_run && ring_run_q),
    .src_clear (far_clear),
    .src_load  (request_load),
    .src_data  ({request_op_q, request_addr_q, request_quantum_q, request_drive_q, request_bit0_q}),
    .src_idle  (request_idle),
    .clk_dst   (clk_core),
    .rst_dst_n (rst_core_n),
    .dst_run   (core_run),
    .dst_clear (core_clear),
    .dst_valid (command_valid),
    .dst_data  (command)
  );

  nqs_handshake_sync #(
    .WIDTH (32)
  ) u_response (
    .clk_src   (clk_core),
    .src_run   (core_run),
    .src_clear (core_clear),
    .src_load  (reply_ready_q),
    .src_data  (reply_data_q),
    .src_idle  (reply_idle),
    .clk_dst   (clk_ring),
    .rst_dst_n (rst_ring_n),
    .dst_run   (far_run),
    .dst_clear (far_clear),
    .dst_valid (response_valid),
    .dst_data  (response_data)
  );

  // Register access in two steps: the cycle after the command arrives selects
  // the namespace fields, and the next one reads or writes. The command stays
  // held in the handshake meanwhile.
  assign command_op      = command[28:21];
  assign command_addr    = command[20:13];
  assign command_quantum = command[12:5];
  assign command_drive   = command[4:1];
  assign command_bit0    = command[0];

  always_comb begin
    cfg_enable  = 1'b0;
    cfg_drive   = '0;
    cfg_quantum = '0;
    cfg_hold    = 1'b0;
    for (int ns = 0; ns < NUM_NS; ns++) begin
      cfg_select[ns] = command_addr == 8'(8'h40 + ns);
      if (cfg_select[ns]) begin
        cfg_enable  = enable_q[ns];
        cfg_drive   = drive_q[ns];
        cfg_quantum = quantum_q[ns];
        cfg_hold    = ns_hold[ns];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_clear) begin
      access_q <= 1'b0;
    end else begin
      access_q <= command_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (command_valid) begin
      cfg_select_q  <= cfg_select;
      cfg_enable_q  <= cfg_enable;
      cfg_drive_q   <= cfg_drive;
      cfg_quantum_q <= cfg_quantum;
      cfg_hold_q    <= cfg_hold;
    end
  end

  assign is_write = access_q && (command_op == OP_WRITE);
  assign is_read  = access_q && (command_op == OP_READ);
  assign cfg_hit  = |cfg_select_q;

  // A drive change is allowed only while the namespace is disabled and holds
  // nothing, so no queued command or tag can still point at the old drive.
  assign refused   = is_write && cfg_hit && (command_drive != cfg_drive_q) && (cfg_enable_q || cfg_hold_q);
  assign cfg_write = is_write && cfg_hit && !refused;

  always_comb begin
    read_value = '0;
    case (command_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_STATUS: read_value = {24'b0, link_state, 3'b0, map_refused_q};
      ADDR_DISP:   read_value = dispatched_q;
      ADDR_CPL:    read_value = completed_q;
      ADDR_ERRORS: read_value = errors_q;
      default:     read_value = {8'b0, cfg_quantum_q, 4'b0, cfg_drive_q, 7'b0, cfg_enable_q};
    endcase
  end

  always_ff @(posedge clk_core) begin
    for (int ns = 0; ns < NUM_NS; ns++) begin
      if (!rst_core_n) begin
        enable_q[ns]  <= 1'b1;
        drive_q[ns]   <= 4'(ns);
        quantum_q[ns] <= 8'd8;
      end else if (cfg_write && cfg_select_q[ns]) begin
        enable_q[ns]  <= command_bit0;
        drive_q[ns]   <= command_drive;
        quantum_q[ns] <= command_quantum;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      map_refused_q <= 1'b0;
    end else if (refused) begin
      map_refused_q <= 1'b1;
    end else if (is_write && (command_addr == ADDR_STATUS) && command_bit0) begin
      map_refused_q <= 1'b0;
    end
  end

  // counters, one cycle behind their pulses
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dispatch_q   <= 1'b0;
      cpl_q        <= 1'b0;
      err_q        <= 1'b0;
      dispatched_q <= '0;
      completed_q  <= '0;
      errors_q     <= '0;
    end else begin
      dispatch_q   <= dispatch_pulse;
      cpl_q        <= cpl_pulse;
      err_q        <= err_pulse;
      dispatched_q <= dispatched_q + {31'b0, dispatch_q};
      completed_q  <= completed_q + {31'b0, cpl_q};
      errors_q     <= errors_q + {31'b0, err_q};
    end
  end

  // reply to the ring
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_clear) begin
      reply_ready_q <= 1'b0;
    end else if (is_read || is_write) begin
      reply_ready_q <= 1'b1;
    end else if (reply_idle) begin
      reply_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (is_read) begin
      reply_data_q <= read_value;
    end else if (is_write) begin
      reply_data_q <= {31'b0, refused};
    end
  end

  for (genvar ns = 0; ns < NUM_NS; ns++) begin : g_cfg
    assign ns_enable[ns]            = enable_q[ns];
    assign ns_drive[4*ns +: 4]      = drive_q[ns];
    assign ns_quantum[8*ns +: 8]    = quantum_q[ns];
  end

endmodule
