--- a/rtl/irx_window.v
+++ b/rtl/irx_window.v
@@ -60,9 +60,11 @@
 );
 
   localparam [1:0] KIND_SWRITE = 2'd2;
+  localparam [1:0] KIND_READ   = 2'd0;
 
-  localparam [2:0] ERROR_NONE = 3'd0;
-  localparam [2:0] ERROR_MISS = 3'd4;
+  localparam [2:0] ERROR_NONE    = 3'd0;
+  localparam [2:0] ERROR_MISS    = 3'd4;
+  localparam [2:0] ERROR_PROTECT = 3'd6;
 
   // --------------------------------------------------------------------------
   // Window registers
@@ -78,6 +80,7 @@
 
   wire [16*31-1:0] window_base;
   wire [15:0]      window_enable;
+  wire [15:0]      window_protect;
   wire [16*4-1:0]  window_code;
   wire [16*11-1:0] window_xlate;
 
@@ -88,6 +91,7 @@
 
       reg  [30:0] base;
       reg         enable;
+      reg         protect;
       reg  [3:0]  code;
       reg  [10:0] xlate;
       wire        register_clk;
@@ -102,16 +106,18 @@
       always @(posedge register_clk or negedge rst_n) begin
         if (!rst_n) begin
           base   <= 31'd0;
-          enable <= 1'b0;
-          code   <= 4'd0;
+          enable  <= 1'b0;
+          protect <= 1'b0;
+          code    <= 4'd0;
           xlate  <= 11'd0;
         end else begin
           case (window_field)
             2'd0    : base[28:0]  <= reg_wdata[31:3];
             2'd1    : base[30:29] <= reg_wdata[1:0];
             2'd2    : begin
-                        enable <= reg_wdata[31];
-                        code   <= reg_wdata[3:0];
+                        enable  <= reg_wdata[31];
+                        protect <= reg_wdata[30];
+                        code    <= reg_wdata[3:0];
                       end
             default : xlate <= reg_wdata[13:3];
           endcase
@@ -120,6 +126,7 @@
 
       assign window_base[n*31 +: 31]  = base;
       assign window_enable[n]         = enable;
+      assign window_protect[n]        = protect;
       assign window_code[n*4 +: 4]    = code;
       assign window_xlate[n*11 +: 11] = xlate;
     end
@@ -174,22 +181,27 @@
   reg  [10:0] selected_mask;
   reg  [10:0] selected_base;
   reg         selected_last;
+  reg         selected_protect;
   integer     w;
 
   always @(*) begin
-    selected_mask = 11'd0;
-    selected_base = 11'd0;
-    selected_last = 1'b0;
+    selected_mask    = 11'd0;
+    selected_base    = 11'd0;
+    selected_last    = 1'b0;
+    selected_protect = 1'b0;
     for (w = 0; w < 16; w = w + 1) begin
-      selected_mask = selected_mask | (window_dword_mask[w*11 +: 11] & {11{selected[w]}});
-      selected_base = selected_base | (window_local_base[w*11 +: 11] & {11{selected[w]}});
-      selected_last = selected_last | (end_match[w] & selected[w]);
+      selected_mask    = selected_mask | (window_dword_mask[w*11 +: 11] & {11{selected[w]}});
+      selected_base    = selected_base | (window_local_base[w*11 +: 11] & {11{selected[w]}});
+      selected_last    = selected_last | (end_match[w] & selected[w]);
+      selected_protect = selected_protect | (window_protect[w] & selected[w]);
     end
   end
 
   wire        window_hit;
   wire [10:0] first_index;
   wire [10:0] last_index;
+  wire        request_writes;
+  wire [2:0]  window_error;
   wire [2:0]  final_error;
 
   assign window_hit  = selected_last;
@@ -197,8 +209,13 @@
   assign last_index  = selected_base | (request_last[10:0] & selected_mask);
 
   // Lowest cause wins, and a window miss ranks below codes 1 to 3
-  assign final_error = ((request_error != ERROR_NONE) & (request_error < ERROR_MISS)) ? request_error :
-                       ~window_hit ? ERROR_MISS : request_error;
+  assign window_error = ((request_error != ERROR_NONE) & (request_error < ERROR_MISS)) ? request_error :
+                        ~window_hit ? ERROR_MISS : request_error;
+
+  // Write protection ranks below every other cause
+  assign request_writes = (request_kind != KIND_READ);
+  assign final_error    = ((window_error == ERROR_NONE) & selected_protect & request_writes) ? ERROR_PROTECT :
+                          window_error;
 
   // --------------------------------------------------------------------------
   // Translated request register
@@ -342,12 +359,13 @@
       case (window_field)
         2'd0    : read_value = {window_base[read_window*31 +: 29], 3'd0};
         2'd1    : read_value = {30'd0, window_base[read_window*31+29 +: 2]};
-        2'd2    : read_value = {window_enable[read_window], 27'd0, window_code[read_window*4 +: 4]};
+        2'd2    : read_value = {window_enable[read_window], window_protect[read_window], 26'd0,
+                                    window_code[read_window*4 +: 4]};
         default : read_value = {18'd0, window_xlate[read_window*11 +: 11], 3'd0};
       endcase
     end else begin
       case (reg_addr)
-        12'h100 : read_value = 32'h49525801;
+        12'h100 : read_value = 32'h49525802;
         12'h104 : read_value = {15'd0, packet_open, held_count, tracker_in_use};
         12'h108 : read_value = {16'd0, error_count};
         12'h10C : read_value = error_info;
