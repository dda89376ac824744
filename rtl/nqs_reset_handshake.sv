// Ordered reset of a crossing between the core domain and a far domain (an rx lane or the ring).
// The core side steps through four phases in Gray order (run, stop, clear, release), the far
// side echoes the phase it sees, and the core side takes the next step only once the echo matches.
// A reset of either side starts a round: both sides stop using the crossing, then both clear
// their state, and neither runs again until the other has cleared.
module nqs_reset_handshake (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_far,
  input  logic rst_far_n,
  output logic core_run,
  output logic core_clear,
  output logic far_run,
  output logic far_clear
);

  // bit 1 asks the far side to stop, bit 0 to clear
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] STOP    = 2'b10;
  localparam logic [1:0] CLEAR   = 2'b11;
  localparam logic [1:0] RELEASE = 2'b01;

  logic [1:0] phase_q;
  logic [1:0] far_phase;
  logic       far_reset_q;
  logic [1:0] echo;
  logic       far_in_reset;
  logic       advance;

  // Far side: follows the core phase and reports its own reset. These
  // registers have no reset, so a far reset cannot lose the round in progress.
  // The phase it sees goes straight back as the echo. Its clear acts one edge
  // later, but the core side uses the far state only after two more round trips.
  nqs_sync #(
    .WIDTH (2)
  ) u_sync_phase (
    .clk (clk_far),
    .d   (phase_q),
    .q   (far_phase)
  );

  always_ff @(posedge clk_far) begin
    far_reset_q <= !rst_far_n;
  end

  assign far_run   = far_phase == RUN;
  assign far_clear = (far_phase == CLEAR) || (far_phase == RELEASE);

  // core side
  nqs_sync #(
    .WIDTH (3)
  ) u_sync_echo (
    .clk (clk_core),
    .d   ({far_reset_q, far_phase}),
    .q   ({far_in_reset, echo})
  );

  always_comb begin
    if (phase_q == RUN) begin
      advance = far_in_reset;
    end else if (phase_q == RELEASE) begin
      advance = (echo == RELEASE) && !far_in_reset;
    end else begin
      advance = echo == phase_q;
    end
  end

  // A core reset forces the stop phase, which is one bit away from run and
  // from clear. From release the far side may briefly see run or clear on the
  // way. The core side is stopped throughout, and a far write made in such a
  // cycle is discarded by the clear phase that follows.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase_q <= STOP;
    end else if (advance) begin
      phase_q <= {~phase_q[0], phase_q[1]};
    end
  end

  assign core_run   = phase_q == RUN;
  assign core_clear = (phase_q == CLEAR) || (phase_q == RELEASE);

endmodule
