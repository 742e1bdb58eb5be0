--- a/rtl/irx.v
+++ b/rtl/irx.v
@@ -96,6 +96,7 @@
   wire [7:0]  beat_keep;
   wire        beat_last;
   wire        beat_abort;
+  wire        packet_drop;
   wire        packet_open;
 
   irx_ingress ingress (
@@ -153,6 +154,7 @@
     .beat_keep      (beat_keep),
     .beat_last      (beat_last),
     .beat_abort     (beat_abort),
+    .packet_drop    (packet_drop),
     .push_valid     (push_valid),
     .push_operand   (push_operand),
     .push_second    (push_second),
@@ -306,7 +308,7 @@
     .push_data          (push_data),
     .payload_space      (payload_space),
     .operand_space      (operand_space),
-    .packet_abort           (beat_abort),
+    .packet_abort       (packet_drop),
     .verdict_valid      (verdict_valid),
     .verdict_commit     (verdict_commit),
     .payload_start_next (payload_start_next),
@@ -562,6 +564,7 @@
   wire [63:0] response_data;
   wire        response_last;
   wire [4:0]  credit_return;
+  wire        credit_seen;
   wire        link_in_reset;
 
   irx_respond respond (
@@ -592,6 +595,7 @@
     .write_data     (response_data),
     .write_last     (response_last),
     .credit_return  (credit_return),
+    .credit_seen    (credit_seen),
     .link_in_reset  (link_in_reset)
   );
 
@@ -605,6 +609,7 @@
     .write_data        (response_data),
     .write_last        (response_last),
     .credit_return     (credit_return),
+    .credit_seen       (credit_seen),
     .link_in_reset     (link_in_reset),
     .m_axis_rsp_tdata  (m_axis_rsp_tdata),
     .m_axis_rsp_tkeep  (m_axis_rsp_tkeep),
--- a/rtl/irx_apb.v
+++ b/rtl/irx_apb.v
@@ -177,8 +177,6 @@
       write_reg       <= 1'b0;
       addr_reg        <= 12'd0;
       wdata_reg       <= 32'd0;
-      response_data   <= 32'd0;
-      response_error  <= 1'b0;
     end else begin
       valid_reg <= start;
       if (start) begin
@@ -189,14 +187,23 @@
       end else if (busy_reg & reg_done) begin
         busy_reg        <= 1'b0;
         acknowledge_reg <= 1'b1;
-        response_data   <= reg_rdata;
-        response_error  <= reg_error;
       end else if (acknowledge_reg & !request_sync) begin
         acknowledge_reg <= 1'b0;
       end
     end
   end
 
+  // The read data and error have no reset. The APB side takes them only
+  // under the acknowledge, which a core reset clears later through the reset
+  // synchronizer of pclk, so a reset never changes them under that
+  // acknowledge.
+  always @(posedge core_clk) begin
+    if (busy_reg & reg_done) begin
+      response_data  <= reg_rdata;
+      response_error <= reg_error;
+    end
+  end
+
   assign reg_valid = valid_reg;
   assign reg_write = write_reg;
   assign reg_addr  = addr_reg;
--- a/rtl/irx_decode.v
+++ b/rtl/irx_decode.v
@@ -12,6 +12,7 @@
   input      [7:0]  beat_keep,
   input             beat_last,
   input             beat_abort,
+  output            packet_drop,
 
   output            push_valid,
   output            push_operand,
@@ -340,6 +341,10 @@
     end
   end
 
+  // A link reset drops only a packet that has not fully arrived; a complete
+  // packet in the stage goes on to its window verdict.
+  assign packet_drop    = beat_abort & stage_valid & ~stage_complete;
+
   assign request_valid  = stage_valid & stage_complete;
   assign request_kind   = stage_kind;
   assign request_op     = stage_op;
--- a/rtl/irx_egress.v
+++ b/rtl/irx_egress.v
@@ -14,6 +14,7 @@
   input  [63:0] write_data,
   input         write_last,
   output [4:0]  credit_return,
+  output        credit_seen,
   output        link_in_reset,
   output [63:0] m_axis_rsp_tdata,
   output [7:0]  m_axis_rsp_tkeep,
@@ -107,7 +108,9 @@
 
   // Credits
   // Entries present at the core's own reset are not returned, because the
-  // core restarts with no credits in use.
+  // core restarts with no credits in use. credit_seen tells the builder of a
+  // return in the cycle the synchronized read pointer shows it, a cycle
+  // before its count.
   reg [4:0] read_credited;
   reg [4:0] credit_reg;
 
@@ -136,6 +139,7 @@
   end
 
   assign credit_return = credit_reg;
+  assign credit_seen   = core_active & (read_gray_sync != (read_credited ^ {1'b0, read_credited[4:1]}));
   assign link_in_reset = !core_active;
 
   // ==========================================================================
--- a/rtl/irx_respond.v
+++ b/rtl/irx_respond.v
@@ -35,6 +35,7 @@
   output     [63:0]  write_data,
   output             write_last,
   input      [4:0]   credit_return,
+  input              credit_seen,
   input              link_in_reset
 );
 
@@ -249,8 +250,23 @@
     end
   end
 
-  assign credit_ok      = credit_single_flag;
-  assign credit_ok_pair = credit_pair_flag;
+  // A return that is summed in this cycle, or that the egress shows in this
+  // cycle (credit_seen), is room already. Counting it at once lets the next
+  // doubleword go a cycle earlier, which keeps the link side's lead through
+  // the credit loop. The count can then read 17 for a cycle.
+  (* keep *) wire credit_ok_now;
+  (* keep *) wire credit_pair_now;
+  (* keep *) wire credit_status;
+  wire count_full = (credits_in_use == 5'd16);
+  wire count_over = (credits_in_use == 5'd17);
+  wire return_one = (credit_return != 5'd0) | credit_seen;
+  wire return_two = ((credit_return != 5'd0) & credit_seen) | (credit_return[4:1] != 4'd0);
+
+  assign credit_ok_now   = credit_single_flag | (count_full & return_one) | (count_over & return_two);
+  assign credit_pair_now = credit_pair_flag | (credit_single_flag & return_one) | (count_full & return_two);
+  assign credit_ok       = credit_ok_now;
+  assign credit_ok_pair  = credit_pair_now;
+  assign credit_status  = credit_flag | (credit_pair_flag & return_one) | (credit_single_flag & return_two);
 
   // --------------------------------------------------------------------------
   // Response sequencing
@@ -259,9 +275,9 @@
   reg        in_data;
   reg        cut;
   reg        status_turn;
-  reg        out_valid;
-  reg        out_last;
-  reg [63:0] out_data;
+  (* keep *) reg        out_valid;
+  (* keep *) reg        out_last;
+  (* keep *) reg [63:0] out_data;
 
   wire       status_waiting;
   wire       start_data;
@@ -275,7 +291,7 @@
   wire [63:0] data_header;
   wire [63:0] status_header;
 
-  assign status_waiting = (status_count != 3'd0) & credit_flag;
+  assign status_waiting = (status_count != 3'd0) & credit_status;
   assign start_data     = ~in_data & present & ~(status_waiting & status_turn);
   assign start_status   = ~in_data & status_waiting & ~start_data;
   assign send_data      = in_data & present;
@@ -302,8 +318,6 @@
       cut           <= 1'b0;
       status_turn   <= 1'b0;
       drain         <= 4'd0;
-      out_valid     <= 1'b0;
-      out_last      <= 1'b0;
       release_local <= 1'b0;
     end else begin
       if (start_data) begin
@@ -322,19 +336,20 @@
       if (send_data) begin
         drain <= drain + 4'd1;
       end
-      out_valid     <= produce & ~produce_cut;
-      out_last      <= produce_last;
       release_local <= produce & produce_cut;
     end
   end
 
-  always @(posedge clk) begin
+  // The beat goes straight to the egress FIFO, which registers it
+  always @(*) begin
+    out_valid = produce & ~produce_cut;
+    out_last  = produce_last;
     if (start_data) begin
-      out_data <= data_header;
+      out_data = data_header;
     end else if (start_status) begin
-      out_data <= status_header;
-    end else if (send_data) begin
-      out_data <= head_data;
+      out_data = status_header;
+    end else begin
+      out_data = head_data;
     end
   end
 
