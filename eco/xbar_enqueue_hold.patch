Functional ECO 1 of release 1.3: the bank port loses a cycle behind a held enqueue event.

The last beat of a command carries its enqueue event and may be written only
when the bank's hold register is free. The hold register was taken as busy in
the cycle in which the scheduler takes its event, so two commands ending back
to back on one bank left the bank port idle for one cycle, and a bank carrying
every command took one every 8.5 cycles instead of 8.0. With this change the
beat is written in the cycle that the held event leaves.

--- a/rtl/nqs_xbar.sv
+++ b/rtl/nqs_xbar.sv
@@ -322,6 +322,7 @@
   logic [3:0]          port_granted;
 
   logic [5:0]          hold_valid_q;
+  logic [5:0]          hold_drain;
 
   always_comb begin
     port_granted = 4'd0;
@@ -329,7 +330,9 @@
       for (int p = 0; p < 4; p++) begin
         bank_request[b][p] = bw_valid[p] & (bw_bank[2*p +: 2] == 2'(b));
       end
-      bank_wr_valid[b] = bank_valid_q[b] & (!bank_enq_valid_q[b] | !hold_valid_q[b]);
+      // An event held for the scheduler frees its place in the cycle it is taken,
+      // so the next command's last beat need not wait a cycle behind it.
+      bank_wr_valid[b] = bank_valid_q[b] & (!bank_enq_valid_q[b] | !hold_valid_q[b] | hold_drain[b]);
       bank_written[b]  = bank_wr_valid[b] & bank_wr_ready[b];
       bank_free[b]     = !bank_valid_q[b] | bank_written[b];
       bank_grant[b]    = 4'(pick({4'd0, bank_request[b]}, {4'hF, bank_mask_q[b]})) & {4{bank_free[b]}};
@@ -468,7 +471,6 @@
   logic [5:0]  hold_mask_q;
   logic [5:0]  hold_load;
   logic [5:0]  hold_pick;
-  logic [5:0]  hold_drain;
 
   assign hold_load  = {lane_written & lane_enq_valid_q, bank_written & bank_enq_valid_q};
   assign hold_pick  = 6'(pick({2'd0, hold_valid_q}, {2'b11, hold_mask_q}));
