--- a/tb/irx_tb.sv
+++ b/tb/irx_tb.sv
@@ -467,6 +467,11 @@
   int          gap_tid          = -1;
   int          gap_cycles       = 0;
 
+  // Data of one chosen response, for an outcome that the model leaves open
+  int          capture_tid   = -1;
+  int          capture_beats = 0;
+  logic [63:0] capture_data [0:31];
+
   function automatic void check_response();
     logic [63:0] header;
     int          tid;
@@ -492,6 +497,12 @@
           break;
         end
     end
+    if (tid == capture_tid) begin
+      for (int i = 0; i < data_beats && i < 32; i++)
+        capture_data[i] = receive_data[i + 1];
+      capture_beats = data_beats;
+      capture_tid   = -1;
+    end
     answer_delay[tid]     = $realtime - expect_time[tid];
     first_beat_delay[tid] = receive_header_time - expect_time[tid];
     if (measure && data_beats == 32) begin
@@ -504,6 +515,24 @@
     responses_checked++;
   endfunction
 
+  // Response stream rate: beats taken, and link cycles without a beat while
+  // a request is still to be answered
+  bit rate_watch   = 1'b0;
+  bit rate_started = 1'b0;
+  int rate_beats   = 0;
+  int rate_idle    = 0;
+
+  always @(posedge link_clk)
+    if (rate_watch && link_rst_n) begin
+      if (m_axis_rsp_tvalid && m_axis_rsp_tready) begin
+        rate_beats++;
+        rate_started = 1'b1;
+      end else if (rate_started
+                   && (request_queue.size() > 0 || current_active || mandatory_outstanding() > 0)) begin
+        rate_idle++;
+      end
+    end
+
   // Response time of one chosen request, caught before its TID is used again
   int      watch_tid     = -1;
   int      watch_answers = 0;
@@ -1346,6 +1375,9 @@
     int      swrite_saved;
     int      x;
     int      y;
+    int      bytes;
+    real     share;
+    real     share_least;
     realtime latency;
 
     measure = 1'b1;
@@ -1447,6 +1479,28 @@
     note($sformatf("sustained traffic: SWRITE took at most %0d link cycles", swrite_phase_cycles));
     swrite_phase_cycles = 0;
 
+    // Response stream rate behind back-to-back reads of each length
+    share_least = 1.0;
+    for (int size = 0; size < 5; size++) begin
+      bytes        = 16 << size;
+      rate_beats   = 0;
+      rate_idle    = 0;
+      rate_started = 1'b0;
+      rate_watch   = 1'b1;
+      for (int i = 0; i < 600 / (bytes / 8 + 1); i++)
+        nread(rio(bytes * random_below(16384 / bytes), bytes), bytes);
+      drain(100000.0);
+      rate_watch = 1'b0;
+      share      = rate_beats == 0 ? 0.0 : real'(rate_beats) / real'(rate_beats + rate_idle);
+      if (share < share_least)
+        share_least = share;
+      $display("FIGURE response_rate_%0d %0.3f", bytes, share);
+      if (rate_beats == 0 || rate_idle > 0)
+        fail($sformatf("response stream idle in %0d of %0d link cycles behind %0d-byte reads", rate_idle,
+                       rate_beats + rate_idle, bytes));
+    end
+    $display("FIGURE response_rate_min %0.3f", share_least);
+
     $display("FIGURE swrite_cycles %0d", swrite_cycles);
     $display("FIGURE nread_cycles %0d", nread_cycles);
     $display("FIGURE nread_latency_ns %0d", int'(latency));
@@ -2235,6 +2289,184 @@
   endtask
 
   // ==========================================================================
+  // Test: link_abort
+  // ==========================================================================
+
+  localparam int CUT_NWRITE_R = 0;
+  localparam int CUT_SWRITE   = 1;
+  localparam int CUT_SWAP     = 2;
+  localparam int CUT_COMPARE  = 3;
+  localparam int CUT_TEST     = 4;
+
+  logic [63:0] cut_before [0:31];
+  logic [63:0] cut_after  [0:31];
+  int          cut_done    = 0;
+  int          cut_dropped = 0;
+
+  // The stalled reads and the traffic after each reset stay clear of the
+  // targets, which rotate through the lower half of the buffer
+  localparam int CUT_SPARE = 'h2000;
+
+  function automatic string cut_name(input int kind, input int bytes);
+    case (kind)
+      CUT_NWRITE_R: return $sformatf("NWRITE_R of %0d bytes", bytes);
+      CUT_SWRITE:   return $sformatf("SWRITE of %0d bytes", bytes);
+      CUT_SWAP:     return "swap";
+      CUT_COMPARE:  return "compare-and-swap";
+      default:      return "test-and-swap";
+    endcase
+  endfunction
+
+  // A request with payload, wholly taken, meets a link reset before, at or
+  // after its window verdict. Every request sent after the reset must be
+  // answered, and the buffer must hold the request wholly done or not at all.
+  task automatic cut_case(input int kind, input int bytes, input int address, input realtime delay,
+                          input bit stalled);
+    int    first;
+    int    dwords;
+    int    target_tid;
+    int    target_answers;
+    bit    done;
+    bit    dropped;
+    string name;
+
+    first  = address / 8;
+    dwords = kind <= CUT_SWRITE ? bytes / 8 : 1;
+    name   = $sformatf("%s at %04h, link reset %0.1f ns after its last beat", cut_name(kind, bytes), address,
+                       delay);
+    if (stalled)
+      name = {name, " behind a full held-request queue"};
+
+    // A test-and-swap writes only a zero doubleword
+    if (kind == CUT_TEST) begin
+      fabric_write(first, 64'd0, 8'hFF);
+      while (fabric_queue.size() > 0)
+        @(posedge core_clk);
+      wait_core(20);
+    end
+    for (int i = 0; i < dwords; i++)
+      cut_before[i] = model.memory[first + i];
+
+    // Response stream stopped until the window stage stalls
+    if (stalled) begin
+      response_hold = 1'b1;
+      for (int i = 0; i < 3; i++)
+        nread(rio(CUT_SPARE + 256 * i, 256), 256);
+      for (int i = 0; i < 4; i++)
+        nread(rio(CUT_SPARE + 768 + 8 * i, 8), 8);
+      wait_queue_below(1);
+      wait (!current_active);
+      wait_link(100);
+      register_read(12'h104, apb_value, apb_error);
+      if (apb_error || apb_value[15:8] != 8'd4)
+        fail($sformatf("STATUS reads %08h behind a stopped response stream, so the window stage is not stalled",
+                       apb_value));
+    end
+
+    // Target and the reset after its last beat
+    trigger_hit  = 1'b0;
+    trigger_beat = kind == CUT_COMPARE ? 2 : dwords;
+    case (kind)
+      CUT_NWRITE_R: nwrite_r(rio(address, bytes), bytes);
+      CUT_SWRITE:   swrite(rio(address, bytes), bytes);
+      CUT_SWAP:     atomic(OP_SWAP, rio(address, 8), random64(), 64'd0);
+      CUT_COMPARE:  atomic(OP_COMPARE, rio(address, 8), cut_before[0], random64());
+      default:      atomic(OP_TEST, rio(address, 8), random64() | 64'd1, 64'd0);
+    endcase
+    target_tid     = last_tid;
+    target_answers = answers[target_tid];
+    trigger_packet = last_packet;
+    wait (trigger_hit);
+    for (int i = 0; i < dwords; i++)
+      cut_after[i] = model.memory[first + i];
+    #(delay);
+    link_reset(stalled ? 4 : 3);
+    response_hold = 1'b0;
+
+    // Writes, reads and atomics after the reset
+    capture_beats = 0;
+    nread(rio(address, 8 * dwords), 8 * dwords);
+    capture_tid = last_tid;
+    nwrite_r(rio(CUT_SPARE + 1024, 16), 16);
+    nread(rio(CUT_SPARE + 1032, 8), 8);
+    atomic(OP_SWAP, rio(CUT_SPARE + 1040, 8), random64(), 64'd0);
+    atomic(OP_COMPARE, rio(CUT_SPARE + 1048, 8), model.memory[(CUT_SPARE + 1048) / 8], random64());
+    atomic(OP_TEST, rio(CUT_SPARE + 1056, 8), random64(), 64'd0);
+    swrite(rio(CUT_SPARE + 1280, 256), 256);
+    nwrite_r(rio(CUT_SPARE + 1536, 64), 64);
+    nread(rio(CUT_SPARE + 1280, 256), 256);
+    atomic(OP_INCREMENT, rio(CUT_SPARE + 1064, 8), 64'd0, 64'd0);
+    drain(50000.0);
+
+    // Target done or dropped as a whole
+    done    = capture_beats == dwords;
+    dropped = done;
+    for (int i = 0; i < dwords && i < capture_beats; i++) begin
+      done    = done && capture_data[i] === cut_after[i];
+      dropped = dropped && capture_data[i] === cut_before[i];
+    end
+    if (done) begin
+      cut_done++;
+    end else if (dropped) begin
+      cut_dropped++;
+      if (kind != CUT_SWRITE && answers[target_tid] != target_answers)
+        fail($sformatf("%s: answered, but the buffer holds its old data", name));
+    end else begin
+      fail($sformatf("%s: the buffer holds neither its old nor its new data", name));
+    end
+    for (int i = 0; i < dwords; i++) begin
+      model.memory[first + i] = i < capture_beats ? capture_data[i] : cut_before[i];
+      model.known[first + i]  = 1'b1;
+    end
+    register_check(12'h104);
+  endtask
+
+  task automatic test_link_abort();
+    int      kind;
+    int      bytes;
+    int      count;
+    realtime delay;
+
+    // Fine steps through the verdict, then whole link cycles
+    count = 0;
+    for (int shape = 0; shape < 10; shape++) begin
+      case (shape)
+        0:       bytes = 8;
+        1:       bytes = 16;
+        2:       bytes = 64;
+        3:       bytes = 256;
+        4:       bytes = 8;
+        5:       bytes = 64;
+        6:       bytes = 256;
+        default: bytes = 8;
+      endcase
+      kind = shape < 4 ? CUT_NWRITE_R : shape < 7 ? CUT_SWRITE : CUT_SWAP + shape - 7;
+      cut_done = 0;
+      cut_dropped  = 0;
+      for (int point = 0; point < 20; point++) begin
+        delay = point < 16 ? 1.0 + 1.3 * real'(point) : link_period * real'(point - 14);
+        cut_case(kind, bytes, 256 * (count % 32) + (kind >= CUT_SWAP ? 8 * (point % 4) : 0), delay, 1'b0);
+        count++;
+      end
+      note($sformatf("%s cut by a link reset: %0d done, %0d dropped", cut_name(kind, bytes), cut_done,
+                     cut_dropped));
+      if (cut_done == 0 || cut_dropped == 0)
+        fail($sformatf("%s: the resets did not land on both sides of the window verdict", cut_name(kind, bytes)));
+    end
+
+    // Window stage stalled behind a full held-request queue
+    for (int shape = 0; shape < 5; shape++) begin
+      kind  = shape;
+      bytes = shape == 0 ? 64 : shape == 1 ? 256 : 8;
+      for (int point = 0; point < 3; point++) begin
+        delay = point == 0 ? 2.0 : point == 1 ? 21.0 : 300.0 * link_period;
+        cut_case(kind, bytes, 256 * (count % 32) + (kind >= CUT_SWAP ? 8 * point : 0), delay, 1'b1);
+        count++;
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Test: window_resets
   // ==========================================================================
 
@@ -2946,47 +3178,61 @@
   // a second long read, and their run on bank 3 meets the read's bank 3
   // doublewords after the 8-beat lead. A gap inside the response is allowed
   // only while the fabric also requests bank 3 in every cycle.
+  // The run fills all 16 tracker entries with single doublewords on bank 3.
+  // Even so the gap lasts about one link cycle and appears only at some
+  // phases of the link clock against the core clock, which repeat every 25
+  // link cycles, so the release is swept over ten of them.
   task automatic test_held_bank();
-    int  read_tid;
-    int  read_answers;
-    bit  fabric;
+    int    read_tid;
+    int    read_answers;
+    int    gap_total;
+    bit    fabric;
+    string traffic;
 
     for (int round = 0; round < 3; round++) begin
-      fabric = round > 0;
-      if (fabric) begin
-        fabric_flood = 1'b1;
-        fork
-          flood_bank(3, round == 2);
-        join_none
-        wait_core(20);
-      end
+      fabric    = round > 0;
+      gap_total = 0;
+      for (int phase = 0; phase < 10; phase++) begin
+        if (fabric) begin
+          fabric_flood = 1'b1;
+          fork
+            flood_bank(3, round == 2);
+          join_none
+          wait_core(20);
+        end
 
-      response_hold = 1'b1;
-      nread(rio(0, 256), 256);
-      swrite(rio(512, 256), 256);
-      for (int i = 0; i < 14; i++)
-        swrite(rio(1024 + 32 * i + 24, 8), 8);
-      nread(rio(2048, 256), 256);
-      read_tid     = last_tid;
-      read_answers = answers[read_tid];
-      wait_queue_below(1);
-      wait (!current_active);
-      wait_link(60);
+        response_hold = 1'b1;
+        nread(rio(0, 256), 256);
+        for (int i = 0; i < 16; i++)
+          swrite(rio(1024 + 32 * i + 24, 8), 8);
+        nread(rio(2048, 256), 256);
+        read_tid     = last_tid;
+        read_answers = answers[read_tid];
+        wait_queue_below(1);
+        wait (!current_active);
+        wait_link(60);
+        while (link_cycle % 25 != phase)
+          @(posedge link_clk);
+
+        gap_cycles    = 0;
+        gap_tid       = fabric ? read_tid : -1;
+        response_hold = 1'b0;
+        wait_answer(read_tid, read_answers, 20000.0, "long read beside a run of writes");
+        gap_tid       = -1;
+        gap_total    += gap_cycles;
 
-      gap_cycles    = 0;
-      gap_tid       = fabric ? read_tid : -1;
-      response_hold = 1'b0;
-      wait_answer(read_tid, read_answers, 20000.0, "long read beside a run of writes");
-      gap_tid       = -1;
+        fabric_flood = 1'b0;
+        drain(50000.0);
+      end
       if (fabric) begin
-        note($sformatf("run of writes to bank 3 with the fabric on it: %0d link cycles of gap in the response",
-                       gap_cycles));
-        if (gap_cycles == 0)
+        traffic = "writes";
+        if (round == 2)
+          traffic = "reads";
+        note($sformatf("run of writes to bank 3 with fabric %s on it: %0d link cycles of gap over 10 phases",
+                       traffic, gap_total));
+        if (gap_total == 0)
           fail("no gap inside the response beside a held bank, so the case was not reached");
       end
-
-      fabric_flood = 1'b0;
-      drain(50000.0);
     end
   endtask
 
@@ -3024,7 +3270,10 @@
       "contention":    test_contention();
       "ordering":      test_ordering();
       "hazards":       test_hazards();
-      "resets":        test_resets();
+      "resets": begin
+        test_resets();
+        test_link_abort();
+      end
       "window_resets": test_window_resets();
       "windows":       test_windows();
       "arbitration":   test_arbitration();
