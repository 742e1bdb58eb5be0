--- a/tb/irx_model.sv
+++ b/tb/irx_model.sv
@@ -29,8 +29,9 @@
   localparam int CAUSE_LENGTH  = 3;
   localparam int CAUSE_WINDOW  = 4;
   localparam int CAUSE_KEEP    = 5;
+  localparam int CAUSE_PROTECT = 6;
 
-  localparam logic [31:0] ID_VALUE = 32'h4952_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4952_5802;
 
   // --------------------------------------------------------------------------
   // State
@@ -120,7 +121,7 @@
       case (address[3:2])
         2'd0: win_base_lo[n] = {value[31:3], 3'b000};
         2'd1: win_base_hi[n] = {30'd0, value[1:0]};
-        2'd2: win_ctrl[n]    = {value[31], 27'd0, value[3:0]};
+        2'd2: win_ctrl[n]    = {value[31:30], 26'd0, value[3:0]};
         2'd3: win_xlate[n]   = {18'd0, value[13:3], 3'b000};
       endcase
     end else if (address == 12'h108) begin
@@ -155,13 +156,15 @@
   // Window match and translation
   // --------------------------------------------------------------------------
 
-  function automatic bit translate(input logic [33:0] address, input int bytes, output logic [13:0] local_address);
+  function automatic bit translate(input logic [33:0] address, input int bytes, output logic [13:0] local_address,
+                                   output bit protect);
     logic [34:0] last;
     logic [33:0] mask;
     logic [33:0] base;
     logic [13:0] xlate;
     int          code;
     local_address = 14'd0;
+    protect       = 1'b0;
     last = {1'b0, address} + 35'(bytes) - 35'd1;
     for (int n = 0; n < 16; n++) begin
       if (win_ctrl[n][31]) begin
@@ -169,6 +172,7 @@
         mask = (34'd1 << (code + 3)) - 34'd1;
         base = {win_base_hi[n][1:0], win_base_lo[n][31:3], 3'b000};
         if ((address & ~mask) == (base & ~mask)) begin
+          protect = win_ctrl[n][30];
           if (last[34] || ((last[33:0] & ~mask) != (base & ~mask)))
             return 1'b0;
           xlate = win_xlate[n][13:0];
@@ -276,6 +280,7 @@
     int          cause;
     bit          keep_bad;
     bit          window_hit;
+    bit          protect;
 
     header      = packet_data[0];
     tid         = header[63:56];
@@ -302,7 +307,7 @@
       if (packet_keep[i] != 8'hFF)
         keep_bad = 1'b1;
 
-    window_hit = translate(address, bytes, local_address);
+    window_hit = translate(address, bytes, local_address, protect);
     first      = int'(local_address[13:3]);
 
     cause = 0;
@@ -316,6 +321,8 @@
       cause = CAUSE_WINDOW;
     else if (keep_bad)
       cause = CAUSE_KEEP;
+    else if (protect && kind != KIND_NREAD)
+      cause = CAUSE_PROTECT;
 
     request_kind     = kind;
     request_cause    = cause;
--- a/tb/irx_tb.sv
+++ b/tb/irx_tb.sv
@@ -935,6 +935,19 @@
     register_write(12'(16 * n + 8),  {enable, 27'd0, 4'(code)});
   endtask
 
+  task automatic set_protected_window(input int n, input logic [33:0] base, input int code, input logic [13:0] xlate,
+                                      input bit protect);
+    register_write(12'(16 * n),      base[31:0]);
+    register_write(12'(16 * n + 4),  {30'd0, base[33:32]});
+    register_write(12'(16 * n + 12), {18'd0, xlate});
+    register_write(12'(16 * n + 8),  {1'b1, protect, 26'd0, 4'(code)});
+  endtask
+
+  // Bits 29:4 carry noise, which the register must drop
+  task automatic protect_window(input int n, input bit protect);
+    register_write(12'(16 * n + 8), {model.win_ctrl[n][31], protect, 26'(random32()), model.win_ctrl[n][3:0]});
+  endtask
+
   // Window 0 and window 3 map the whole buffer one to one. Windows 1 and 2
   // cover the upper and lower middle, with base bits under the mask set on
   // purpose. Windows 4 and 5 overlap, and window 6 is disabled.
@@ -1170,6 +1183,16 @@
     end
   endfunction
 
+  // Every request that can write the buffer, each within one doubleword
+  function automatic void write_request(input int choice, input logic [33:0] address);
+    case (choice % 10)
+      0:       nwrite_r(address, 8);
+      1:       nwrite_r(address, 4);
+      2:       swrite(address, 8);
+      default: atomic(choice % 10 - 3, address, random64(), random64());
+    endcase
+  endfunction
+
   // ==========================================================================
   // Common sequences
   // ==========================================================================
@@ -1560,6 +1583,82 @@
     for (int r = 0; r < 4; r++)
       register_check(12'h0F0 + 12'(4 * r));
     set_window(15, 34'h0, 1'b0, 0, 14'h0);
+
+    protection_errors();
+  endtask
+
+  // Window 8 is protected and window 9 is not
+  localparam logic [33:0] PROTECTED   = 34'h0_6000_0000;
+  localparam logic [33:0] UNPROTECTED = 34'h0_6100_0000;
+
+  task automatic error_case(input request_t request, input int cause);
+    push_request(request);
+    drain(20000.0);
+    if (last_cause != cause)
+      fail($sformatf("bench case %0h/%0h at %09h gave cause %0d in the model, meant %0d", request.ftype, request.ttype,
+                     request.address, last_cause, cause));
+    check_error_registers();
+  endtask
+
+  function automatic request_t bad_keep(input request_t request, input int beat, input logic [7:0] keep);
+    request.keep_beat_a = 7'(beat);
+    request.keep_a      = keep;
+    return request;
+  endfunction
+
+  function automatic request_t with_payload(input request_t request, input logic [63:0] first,
+                                            input logic [63:0] second);
+    request.explicit_payload = 1'b1;
+    request.first            = first;
+    request.second           = second;
+    return request;
+  endfunction
+
+  task automatic protection_errors();
+    set_protected_window(8, PROTECTED, 8, 14'h2000, 1'b1);
+    clear_errors();
+
+    // Other causes rank above write protection
+    error_case(new_request(4'd5, 4'd4, any_priority(), 8, PROTECTED, 1), 1);
+    error_case(new_request(4'd5, 4'd5, any_priority(), 12, PROTECTED, 2), 2);
+    error_case(new_request(4'd2, 4'd12, any_priority(), 4, PROTECTED, 0), 2);
+    error_case(new_request(4'd6, 4'd0, any_priority(), 16, PROTECTED + 4, 2), 2);
+    error_case(new_request(4'd5, 4'd5, any_priority(), 16, PROTECTED, 3), 3);
+    error_case(new_request(4'd6, 4'd1, any_priority(), 64, PROTECTED, 7), 3);
+    error_case(new_request(4'd5, 4'd12, any_priority(), 8, PROTECTED, 2), 3);
+    error_case(new_request(4'd5, 4'd5, any_priority(), 16, PROTECTED + 'h7F8, 2), 4);
+    error_case(new_request(4'd6, 4'd0, any_priority(), 256, PROTECTED + 'h780, 32), 4);
+    error_case(bad_keep(new_request(4'd5, 4'd5, any_priority(), 16, PROTECTED, 2), 2, 8'h0F), 5);
+    error_case(bad_keep(new_request(4'd5, 4'd12, any_priority(), 8, PROTECTED + 8, 1), 0, 8'h7F), 5);
+    error_case(bad_keep(new_request(4'd6, 4'd0, any_priority(), 32, PROTECTED + 'h20, 4), 4, 8'h00), 5);
+    error_case(bad_keep(new_request(4'd5, 4'd13, any_priority(), 8, PROTECTED + 16, 2), 1, 8'hF0), 5);
+    error_case(bad_keep(new_request(4'd2, 4'd4, any_priority(), 8, PROTECTED, 0), 0, 8'hFE), 5);
+
+    // Write protection alone, also where nothing would change
+    error_case(with_payload(new_request(4'd5, 4'd13, any_priority(), 8, PROTECTED + 'h18, 2),
+                            ~model.memory[1027], random64()), 6);
+    error_case(with_payload(new_request(4'd5, 4'd13, any_priority(), 8, PROTECTED + 'h18, 2),
+                            model.memory[1027], random64()), 6);
+    error_case(with_payload(new_request(4'd5, 4'd14, any_priority(), 8, PROTECTED + 'h20, 1), random64(), 64'd0), 6);
+    error_case(new_request(4'd5, 4'd5, any_priority(), 2, PROTECTED + 'h2E, 1), 6);
+    error_case(new_request(4'd6, 4'd9, any_priority(), 8, PROTECTED + 'h30, 1), 6);
+    error_case(new_request(4'd2, 4'd15, any_priority(), 8, PROTECTED + 'h38, 0), 6);
+    error_case(new_request(4'd2, 4'd4, any_priority(), 64, PROTECTED, 0), 0);
+
+    // ERROR_COUNT saturates on code 6, and ERROR_INFO follows the last cause
+    clear_errors();
+    for (int i = 0; i < 65537; i++) begin
+      wait_queue_below(64);
+      atomic_at(i % 4, PROTECTED + 34'(8 * (i % 256)), 2'(i), 64'd0, 64'd0);
+    end
+    drain(50000.0);
+    if (model.error_count != 16'hFFFF)
+      fail($sformatf("bench sent too few rejected requests, the model counts %0d", model.error_count));
+    check_error_registers();
+    error_case(new_request(4'd2, 4'd4, any_priority(), 16, PROTECTED + 'h7F8, 0), 4);
+    error_case(new_request(4'd2, 4'd14, any_priority(), 8, PROTECTED + 'h40, 0), 6);
+    clear_errors();
+    set_window(8, 34'h0, 1'b0, 0, 14'h0);
   endtask
 
   // ==========================================================================
@@ -1992,7 +2091,7 @@
     for (int i = 0; i < 8; i++) begin
       apb_call(1'b0, 12'h100, 32'd0, value, error, aborted);
       if (!error && !aborted) begin
-        if (value !== 32'h4952_5801)
+        if (value !== model.ID_VALUE)
           fail($sformatf("ID read after reset gave %08h", value));
         return;
       end
@@ -2139,21 +2238,30 @@
   // Test: window_resets
   // ==========================================================================
 
-  task automatic window_point(input int kind, input int parity, input realtime offset, input int point);
+  task automatic window_point(input int kind, input int parity, input realtime offset, input int point,
+                              input bit control);
     int          window;
     logic [11:0] target;
     logic [11:0] other;
     logic [31:0] old_value;
     logic [31:0] new_value;
+    logic [31:0] new_read;
     logic [31:0] value;
     bit          error;
     bit          aborted;
 
     window    = point % 16;
-    target    = 12'(16 * window);
+    target    = 12'(16 * window + (control ? 8 : 0));
     other     = 12'(16 * ((window + 5) % 16) + 12);
     old_value = model.register_read(target);
     new_value = {13'(point), 3'(kind * 2 + parity), 13'h1555, 3'b000};
+    new_read  = new_value;
+
+    // Control writes flip WP and change the size code
+    if (control) begin
+      new_value = {old_value[31], ~old_value[30], 26'(random32()), old_value[3:0] ^ 4'(1 + point % 15)};
+      new_read  = {new_value[31:30], 26'd0, new_value[3:0]};
+    end
 
     for (int i = 0; i < 2 - parity; i++)
       apb_call(1'b0, 12'h100, 32'd0, value, error, aborted);
@@ -2188,13 +2296,13 @@
     if (error || aborted)
       fail("APB still failing after a reset in the window sweep");
     if (kind == 0) begin
-      if (value === new_value)
+      if (value === new_read)
         model.register_write(target, new_value);
       else if (value !== old_value)
-        fail($sformatf("window %0d base reads %08h after APB reset at %0.0f ns, expected %08h or %08h", window,
-                       value, offset, old_value, new_value));
+        fail($sformatf("register %03h reads %08h after APB reset at %0.0f ns, expected %08h or %08h", target,
+                       value, offset, old_value, new_read));
     end else if (value !== 32'd0) begin
-      fail($sformatf("window %0d base reads %08h after core reset at %0.0f ns", window, value, offset));
+      fail($sformatf("register %03h reads %08h after core reset at %0.0f ns", target, value, offset));
     end
 
     // Next write lands once and in its own place
@@ -2228,12 +2336,38 @@
     for (int kind = 0; kind < 2; kind++)
       for (int parity = 0; parity < 2; parity++)
         for (int offset = 0; offset < int'(span); offset++) begin
-          window_point(kind, parity, real'(offset), point);
+          window_point(kind, parity, real'(offset), point, 1'b0);
+          point++;
+        end
+
+    // WP writes, swept in coarser steps
+    for (int kind = 0; kind < 2; kind++)
+      for (int parity = 0; parity < 2; parity++)
+        for (int offset = 0; offset < int'(span); offset += 7) begin
+          window_point(kind, parity, real'(offset), point, 1'b1);
           point++;
         end
     for (int n = 0; n < 16; n++)
       for (int r = 0; r < 4; r++)
         register_check(12'(16 * n + 4 * r));
+
+    // WP kept through an APB reset and cleared by a core reset
+    configure_windows(1'b0);
+    set_protected_window(8, PROTECTED, 8, 14'h2000, 1'b1);
+    apb_reset(2);
+    first_access_read();
+    register_check(12'h088);
+    nwrite_r(PROTECTED + 'h40, 8);
+    atomic(OP_SWAP, PROTECTED + 'h48, random64(), 64'd0);
+    nread(PROTECTED + 'h40, 16);
+    drain(20000.0);
+    check_error_registers();
+    core_reset(4);
+    first_access_read();
+    register_check(12'h088);
+    nwrite_r(PROTECTED + 'h40, 8);
+    drain(20000.0);
+    check_error_registers();
     configure_windows(1'b0);
   endtask
 
@@ -2248,7 +2382,7 @@
       for (int r = 3; r >= 0; r--) begin
         value = random32();
         if (invert)
-          value = ~model.register_read(12'(16 * n + 4 * r)) ^ (r == 2 ? 32'h7FFF_FFF0 : 32'd0);
+          value = ~model.register_read(12'(16 * n + 4 * r)) ^ (r == 2 ? 32'h3FFF_FFF0 : 32'd0);
         register_write(12'(16 * n + 4 * r), value);
         register_check(12'(16 * n + 4 * ((r + 1) % 4)));
       end
@@ -2276,6 +2410,163 @@
     drain(20000.0);
   endtask
 
+  // WP set on window n alone, with one write of each kind over the sixteen
+  task automatic protected_write(input int n, input logic [33:0] base);
+    protect_window(n, 1'b1);
+    register_check(12'(16 * n + 8));
+    write_request(n, base & ~34'd7);
+    nread(base & ~34'd7, 8);
+    drain(20000.0);
+    check_error_registers();
+    protect_window(n, 1'b0);
+  endtask
+
+  task automatic protection_types();
+    logic [33:0] base;
+    int          dw;
+
+    set_protected_window(8, PROTECTED, 8, 14'h2000, 1'b1);
+    set_protected_window(9, UNPROTECTED, 8, 14'h2800, 1'b0);
+    register_check(12'h088);
+    register_check(12'h098);
+    clear_errors();
+
+    // Every request type through both windows
+    for (int w = 8; w < 10; w++) begin
+      base = w == 8 ? PROTECTED : UNPROTECTED;
+      dw   = w == 8 ? 'h460 : 'h560;
+      fabric_write(dw + 6, 64'd0, 8'hFF);
+      drain(20000.0);
+      nread(base + 'h100, 8);
+      nread(base + 'h100, 64);
+      nwrite_r(base + 'h100, 4);
+      nwrite_r(base + 'h109, 1);
+      nwrite_r(base + 'h110, 64);
+      swrite(base + 'h180, 8);
+      swrite(base + 'h200, 256);
+      for (int op = 0; op < 7; op++)
+        atomic(op, base + 'h300 + 34'(8 * op), op == OP_COMPARE ? model.memory[dw + op] : random64(), random64());
+      atomic(OP_COMPARE, base + 'h338, ~model.memory[dw + 7], random64());
+      atomic(OP_TEST, base + 'h340, random64(), 64'd0);
+      nread(base + 'h100, 256);
+      nread(base + 'h200, 256);
+      nread(base + 'h300, 72);
+      drain(20000.0);
+      check_error_registers();
+    end
+
+    // Rejected writes give back their payload space
+    for (int i = 0; i < 12; i++) begin
+      swrite(PROTECTED + 34'(256 * (i % 8)), 256);
+      nwrite_r(PROTECTED + 34'(256 * ((i + 3) % 8)), 256);
+      swrite(UNPROTECTED + 34'(256 * (i % 8)), 256);
+    end
+    for (int i = 0; i < 8; i++)
+      nread(UNPROTECTED + 34'(256 * i), 256);
+    drain(50000.0);
+    register_check(12'h104);
+    check_error_registers();
+
+    // Fabric writes pass the protection
+    for (int i = 0; i < 8; i++)
+      fabric_write('h400 + i, random64(), 8'hFF);
+    drain(20000.0);
+    nread(PROTECTED, 64);
+    drain(20000.0);
+  endtask
+
+  task automatic protection_windows();
+
+    // Overlapping windows, where the lower-numbered one decides
+    set_protected_window(12, 34'h0_6400_0000, 4, 14'h2000, 1'b0);
+    set_protected_window(13, 34'h0_6400_0000, 8, 14'h2000, 1'b1);
+    set_protected_window(14, 34'h0_6500_0000, 4, 14'h2800, 1'b1);
+    set_protected_window(15, 34'h0_6500_0000, 8, 14'h2800, 1'b0);
+    for (int k = 0; k < 10; k++) begin
+      write_request(k, 34'h0_6400_0000 + 34'(8 * k));
+      write_request(k, 34'h0_6400_0100 + 34'(8 * k));
+      write_request(k, 34'h0_6500_0000 + 34'(8 * k));
+      write_request(k, 34'h0_6500_0100 + 34'(8 * k));
+    end
+    nwrite_r(34'h0_6400_0070, 32);
+    swrite(34'h0_6400_0040, 128);
+    nwrite_r(34'h0_6500_0078, 16);
+    nread(34'h0_6400_0000, 128);
+    nread(34'h0_6500_0100, 128);
+    nread(PROTECTED, 256);
+    nread(UNPROTECTED, 256);
+    nread(UNPROTECTED + 'h100, 80);
+    drain(20000.0);
+    check_error_registers();
+
+    // Aliasing windows, where window 11 reaches bytes that 8 and 10 protect
+    set_protected_window(10, 34'h0_6200_0000, 7, 14'h2400, 1'b1);
+    set_protected_window(11, 34'h0_6300_0000, 7, 14'h2400, 1'b0);
+    for (int k = 0; k < 10; k++) begin
+      if (k % 2 == 0)
+        write_request(k, 34'h0_6300_0000 + 34'(8 * k));
+      write_request(k, 34'h0_6200_0000 + 34'(8 * k));
+      if (k % 2 == 1)
+        write_request(k, 34'h0_6300_0000 + 34'(8 * k));
+    end
+    nread(34'h0_6200_0000, 80);
+    nread(PROTECTED + 'h400, 80);
+    drain(20000.0);
+    check_error_registers();
+    for (int n = 8; n < 16; n++)
+      set_window(n, 34'd0, 1'b0, 0, 14'd0);
+  endtask
+
+  bit link_background = 1'b0;
+  bit link_pause      = 1'b0;
+
+  task automatic link_traffic(input int first, input int span);
+    while (link_background) begin
+      @(posedge link_clk);
+      if (!link_pause && packets_queued - packets_started < 2)
+        random_request(first, span, 30);
+    end
+  endtask
+
+  // WP changes while other requests and fabric traffic go on. The write
+  // behind each change is presented in the first link cycle after the APB
+  // write completes, so its translation must see the new value.
+  task automatic protection_toggle();
+    logic [33:0] address;
+    int          tid;
+    int          count;
+
+    set_protected_window(8, PROTECTED, 8, 14'h2000, 1'b0);
+    fabric_background = 1'b1;
+    link_background   = 1'b1;
+    link_pause        = 1'b0;
+    fork
+      fabric_traffic(1536, 512, 1, 40);
+      link_traffic(0, 'h1000);
+    join_none
+    for (int round = 0; round < 10; round++) begin
+      wait_link(20 + 7 * round);
+      link_pause = 1'b1;
+      wait_queue_below(1);
+      wait (!current_active);
+      protect_window(8, round % 2 == 0);
+      address = PROTECTED + 34'(32 * round);
+      write_request(round, address);
+      write_request(round + 3, address + 8);
+      write_request(round + 6, address + 16);
+      nread(address, 24);
+      tid   = last_tid;
+      count = answers[tid];
+      link_pause = 1'b0;
+      wait_answer(tid, count, 20000.0, "read behind writes after a WP change");
+    end
+    link_background   = 1'b0;
+    fabric_background = 1'b0;
+    drain(50000.0);
+    check_error_registers();
+    set_window(8, 34'd0, 1'b0, 0, 14'd0);
+  endtask
+
   task automatic test_windows();
     logic [13:0] pattern;
     logic [33:0] base;
@@ -2291,6 +2582,8 @@
           pattern = ~model.win_xlate[n][13:0] & 14'h3FF8;
         base = {2'(n), 4'(n), 28'h800_0000} | 34'(random32() & 'hFFF_FFF8);
         window_traffic(n, base, 0, pattern);
+        if (pass == 0)
+          protected_write(n, base);
       end
 
     // Sizes and bases with bits under the mask
@@ -2301,6 +2594,10 @@
       set_window(n, 34'd0, 1'b0, 0, 14'd0);
     configure_windows(1'b1);
     refill_unknown();
+
+    protection_types();
+    protection_windows();
+    protection_toggle();
   endtask
 
   // ==========================================================================
@@ -2626,7 +2923,7 @@
                        least + 1));
       note($sformatf("APB %s: access done at pclk edge %0d, data %08h error %0b", i == 0 ? "idle" : "reset",
                      release_edges + 1, value, error));
-      if (!error && value !== 32'h4952_5801)
+      if (!error && value !== model.ID_VALUE)
         fail($sformatf("ID read after APB reset gave %08h", value));
       if (error && value !== 32'd0)
         fail($sformatf("APB error with read data %08h", value));
