diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -132,10 +132,11 @@
   end
 
   // status copy
-  // pass and fail_addr are held by the core while its done is high, so they
-  // are taken directly once the synchronized done has risen. The copy is
-  // only made while start is set, so a done that is still falling after a
-  // TRST or Test-Logic-Reset cannot bring back an old status.
+  // pass and fail_addr come from the core's result register, which changes
+  // only when a run ends, so they are taken directly once the synchronized
+  // done has risen. Every run that ends is copied, whichever port started
+  // it. TRST sets the edge register, so a done that is still high after TRST
+  // cannot bring back an old status.
   sync_cell u_done_sync (
     .clk (tck),
     .d   (bist_done_core),
@@ -144,13 +145,13 @@
 
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      done_last <= 1'b0;
+      done_last <= 1'b1;
     end else begin
       done_last <= done_sync;
     end
   end
 
-  assign status_load = done_sync && !done_last && bist_start;
+  assign status_load = done_sync && !done_last;
 
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
diff -ruN a/rtl/klt_tracker.sv b/rtl/klt_tracker.sv
--- a/rtl/klt_tracker.sv
+++ b/rtl/klt_tracker.sv
@@ -153,6 +153,11 @@
   logic [9:0]            bt_fail;
   logic                  tap_bist_start;
   logic                  tap_bist_background;
+  logic                  reg_bist_start;
+  logic                  reg_bist_background;
+  logic                  bist_result_done;
+  logic [9:0]            bist_result_pass;
+  logic [79:0]           bist_result_fail_addr;
 
   // reset synchronizers
   reset_sync u_core_reset (
@@ -584,6 +589,11 @@
     .slot_busy      (slot_busy),
     .load_active    (load_busy != 2'b00),
     .bist_active    (bist_armed || bist_running),
+    .bist_start     (reg_bist_start),
+    .bist_background (reg_bist_background),
+    .bist_done      (bist_result_done),
+    .bist_pass      (bist_result_pass),
+    .bist_fail_addr (bist_result_fail_addr),
     .solve_cycles   (solve_cycles),
     .iter_count     (iter_count),
     .stall_max      (stall_max)
@@ -595,12 +605,17 @@
     .rst_n               (core_logic_rst_n),
     .bist_start_raw      (tap_bist_start),
     .bist_background_raw (tap_bist_background),
+    .reg_start           (reg_bist_start),
+    .reg_background      (reg_bist_background),
     .idle                (tracker_idle),
     .bist_armed          (bist_armed),
     .bist_running        (bist_running),
     .bist_done           (bist_done),
     .pass                (bist_pass),
     .fail_addr           (bist_fail_addr),
+    .result_done         (bist_result_done),
+    .result_pass         (bist_result_pass),
+    .result_fail_addr    (bist_result_fail_addr),
     .bt_addr             (bt_addr),
     .bt_we               (bt_we),
     .bt_read             (bt_read),
@@ -620,8 +635,8 @@
     .bist_start      (tap_bist_start),
     .bist_background (tap_bist_background),
     .bist_done_core  (bist_done),
-    .pass            (bist_pass),
-    .fail_addr       (bist_fail_addr)
+    .pass            (bist_result_pass),
+    .fail_addr       (bist_result_fail_addr)
   );
 
   assign scan_out = 16'd0;
diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -3,12 +3,17 @@
   input  logic        rst_n,
   input  logic        bist_start_raw,
   input  logic        bist_background_raw,
+  input  logic        reg_start,
+  input  logic        reg_background,
   input  logic        idle,
   output logic        bist_armed,
   output logic        bist_running,
   output logic        bist_done,
   output logic [9:0]  pass,
   output logic [79:0] fail_addr,
+  output logic        result_done,
+  output logic [9:0]  result_pass,
+  output logic [79:0] result_fail_addr,
   output logic [7:0]  bt_addr,
   output logic        bt_we,
   output logic        bt_read,
@@ -21,6 +26,11 @@
   logic       start_sync;
   logic       start_last;
   logic       start_rise;
+  logic       reg_start_last;
+  logic       reg_start_rise;
+  logic       start_any;
+  logic       arm;
+  logic       tap_background;
   logic       armed_before;
   logic       launch;
   logic       run_first;
@@ -58,9 +68,26 @@
 
   assign start_rise = start_sync & ~start_last;
 
+  // The register start has an edge register of its own, without reset like
+  // the TAP's, since BIST_CTRL clears only with the core.
+  always_ff @(posedge clk) begin
+    reg_start_last <= reg_start;
+  end
+
+  assign reg_start_rise = reg_start & ~reg_start_last;
+
+  // Either source arms a run, but an edge while one is armed or running is
+  // ignored, and a run ends early only once both starts are 0.
+  assign start_any = start_sync | reg_start;
+  assign arm = (start_rise | reg_start_rise) & ~bist_armed & ~bist_running;
+
+  // The TAP's background is held while its start is synchronized, so it is
+  // taken only with the synchronized edge.
+  assign tap_background = start_rise & bist_background_raw;
+
   // A descriptor can still be taken in the first cycle of bist_armed, before
   // desc_ready falls, so idle is only trusted from the second cycle on.
-  assign launch = bist_armed & armed_before & idle & start_sync;
+  assign launch = bist_armed & armed_before & idle & start_any;
 
   // request, run and done
   always_ff @(posedge clk) begin
@@ -70,25 +97,36 @@
       run_first <= 1'b0;
       bist_running <= 1'b0;
       bist_done <= 1'b0;
+      result_done <= 1'b0;
       bt_background <= 1'b0;
     end else begin
-      armed_before <= bist_armed & start_sync;
+      armed_before <= bist_armed & start_any;
       run_first <= launch;
-      if (start_rise) begin
+      if (arm) begin
         bist_armed <= 1'b1;
-        bt_background <= bist_background_raw;
-      end else if (launch || !start_sync) begin
+        bt_background <= reg_start_rise ? reg_background : tap_background;
+      end else if (launch || !start_any) begin
         bist_armed <= 1'b0;
       end
       if (launch) begin
         bist_running <= 1'b1;
-      end else if (last_stage2 || !start_sync) begin
+      end else if (last_stage2 || !start_any) begin
         bist_running <= 1'b0;
       end
-      if (!start_sync) begin
+      // The TAP's done falls at the first read of a later run, at least 256
+      // cycles after it starts, so a register start just after a run ends
+      // cannot take it away before the TAP has copied the result.
+      if (!start_any) begin
         bist_done <= 1'b0;
       end else if (last_stage2) begin
         bist_done <= 1'b1;
+      end else if (read_stage1) begin
+        bist_done <= 1'b0;
+      end
+      if (arm) begin
+        result_done <= 1'b0;
+      end else if (last_stage2) begin
+        result_done <= 1'b1;
       end
     end
   end
@@ -111,7 +149,7 @@
       element <= 3'd0;
       index <= 8'd0;
       write_phase <= 1'b0;
-    end else if (!start_sync) begin
+    end else if (!start_any) begin
       stepping <= 1'b0;
     end else if (stepping) begin
       if (pair_element && !write_phase) begin
@@ -139,9 +177,9 @@
       bt_data_bit <= 1'b0;
       bt_expect_bit <= 1'b0;
     end else begin
-      bt_we <= stepping & start_sync & op_write;
-      bt_read <= stepping & start_sync & op_read;
-      bt_last <= stepping & start_sync & op_last;
+      bt_we <= stepping & start_any & op_write;
+      bt_read <= stepping & start_any & op_read;
+      bt_last <= stepping & start_any & op_last;
       bt_addr <= descending ? ~index : index;
       bt_data_bit <= (element == 3'd1) || (element == 3'd3);
       bt_expect_bit <= (element == 3'd2) || (element == 3'd4);
@@ -169,8 +207,7 @@
   end
 
   // first fail per macro
-  // pass and fail_addr have no reset: the TAP may copy them just as a core
-  // reset arrives after a run, so they change only when the next run starts.
+  // pass and fail_addr are the run's working state, which no port reads.
   // They are cleared in the first cycle of the run, 256 cycles before the
   // first read, to keep idle off the enables of all 90 flip-flops.
   for (genvar m = 0; m < 10; m++) begin : g_capture
@@ -184,5 +221,23 @@
       end
     end
   end
+
+  // result register
+  // Loaded once, as the last comparison is captured, with what that capture
+  // gives. It has no reset, so neither a core reset nor the next run can
+  // change it while the TAP copies it.
+  for (genvar m = 0; m < 10; m++) begin : g_result
+    always_ff @(posedge clk) begin
+      if (last_stage2) begin
+        if (read_stage2 && bt_fail[m] && pass[m]) begin
+          result_pass[m] <= 1'b0;
+          result_fail_addr[8*m +: 8] <= address_stage2;
+        end else begin
+          result_pass[m] <= pass[m];
+          result_fail_addr[8*m +: 8] <= fail_addr[8*m +: 8];
+        end
+      end
+    end
+  end
 
 endmodule
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -20,6 +20,11 @@
   input  logic [1:0]  slot_busy,
   input  logic        load_active,
   input  logic        bist_active,
+  output logic        bist_start,
+  output logic        bist_background,
+  input  logic        bist_done,
+  input  logic [9:0]  bist_pass,
+  input  logic [79:0] bist_fail_addr,
   input  logic [15:0] solve_cycles,
   input  logic [31:0] iter_count,
   input  logic [15:0] stall_max
@@ -37,6 +42,11 @@
   localparam logic [3:0] WORD_SOLVE_CYCLES = 4'd7;
   localparam logic [3:0] WORD_ITER_COUNT = 4'd8;
   localparam logic [3:0] WORD_STALL_MAX = 4'd9;
+  localparam logic [3:0] WORD_BIST_CTRL = 4'd10;
+  localparam logic [3:0] WORD_BIST_RESULT = 4'd11;
+  localparam logic [3:0] WORD_BIST_FAIL0 = 4'd12;
+  localparam logic [3:0] WORD_BIST_FAIL1 = 4'd13;
+  localparam logic [3:0] WORD_BIST_FAIL2 = 4'd14;
 
   logic [3:0]  word;
   logic        mapped_low;
@@ -68,11 +78,14 @@
   logic [23:0] thresh_q;
   logic [7:0]  iter_limit_q;
   logic        restart_q;
+  logic [1:0]  bist_ctrl_q;
+  logic [9:0]  result_pass;
+  logic [79:0] result_fail_addr;
 
   // register side decode
   assign word = reg_addr[5:2];
   assign mapped_low = reg_addr[11:6] == 6'd0;
-  assign core_word = mapped_low && word >= WORD_CTRL && word <= WORD_STALL_MAX;
+  assign core_word = mapped_low && word >= WORD_CTRL && word <= WORD_BIST_FAIL2;
 
   // a request is taken when idle, out of reset and not in its acknowledge cycle
   assign take = reg_req && reg_rst_n && !ack_q && !hold_pending_q;
@@ -202,6 +215,10 @@
     end
   end
 
+  // results read 0 until a run has ended since the last arming or core reset
+  assign result_pass = bist_done ? bist_pass : 10'd0;
+  assign result_fail_addr = bist_done ? bist_fail_addr : 80'd0;
+
   always_comb begin
     core_read = 32'd0;
     case (hold_word_q)
@@ -210,6 +227,11 @@
       WORD_SOLVE_CYCLES: core_read = {16'd0, solve_cycles};
       WORD_ITER_COUNT: core_read = iter_count;
       WORD_STALL_MAX: core_read = {16'd0, stall_max};
+      WORD_BIST_CTRL: core_read = {30'd0, bist_ctrl_q};
+      WORD_BIST_RESULT: core_read = {20'd0, bist_active, result_pass, bist_done};
+      WORD_BIST_FAIL0: core_read = result_fail_addr[31:0];
+      WORD_BIST_FAIL1: core_read = result_fail_addr[63:32];
+      WORD_BIST_FAIL2: core_read = {16'd0, result_fail_addr[79:64]};
       default: core_read = 32'd0;
     endcase
   end
@@ -226,6 +248,7 @@
       thresh_q <= THRESH_RESET;
       iter_limit_q <= ITER_LIMIT_RESET;
       restart_q <= 1'b0;
+      bist_ctrl_q <= 2'd0;
     end else begin
       restart_q <= access && hold_we_q && hold_word_q == WORD_CTRL && hold_wdata_q[0];
       if (access && hold_we_q && hold_word_q == WORD_THRESH) begin
@@ -234,12 +257,17 @@
       if (access && hold_we_q && hold_word_q == WORD_ITER_LIMIT) begin
         iter_limit_q <= hold_wdata_q[7:0];
       end
+      if (access && hold_we_q && hold_word_q == WORD_BIST_CTRL) begin
+        bist_ctrl_q <= hold_wdata_q[1:0];
+      end
     end
   end
 
   assign thresh = thresh_q;
   assign iter_limit = iter_limit_q;
   assign restart = restart_q;
+  assign bist_start = bist_ctrl_q[0];
+  assign bist_background = bist_ctrl_q[1];
 
   // status, registered before it crosses
   always_ff @(posedge core_clk) begin
