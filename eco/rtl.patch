diff -ru base/rtl/cckd.sv patched/rtl/cckd.sv
--- base/rtl/cckd.sv
+++ patched/rtl/cckd.sv
@@ -111,6 +111,7 @@
     .mbist_start    (mbist_start),
     .core_idle      (core_idle),
     .frame_active   (frame_active),
+    .frame_cut      (frame_cut),
     .fifo_count     (fifo_count),
     .mbist_running  (mbist_running),
     .mbist_done     (mbist_done),
@@ -192,6 +193,7 @@
 
   // FRONT END
   logic        sof_accept;
+  logic        frame_cut;
   logic        in_busy;
   logic        sym_valid;
   logic [3:0]  sym_mask;
@@ -231,6 +233,7 @@
     .hold        (input_hold),
     .sof_accept  (sof_accept),
     .in_busy     (in_busy),
+    .frame_cut   (frame_cut),
     .sym_valid   (sym_valid),
     .sym_mask    (sym_mask),
     .sym_shift   (sym_shift),
diff -ru base/rtl/cckd_in.sv patched/rtl/cckd_in.sv
--- base/rtl/cckd_in.sv
+++ patched/rtl/cckd_in.sv
@@ -19,6 +19,7 @@
   input  logic        hold,                 // MBIST start or busy
   output logic        sof_accept,
   output logic        in_busy,
+  output logic        frame_cut,            // a sof sample restarts framing inside a frame
 
   // CLOSED SYMBOLS
   output logic        sym_valid,
@@ -300,6 +301,7 @@
   end
 
   assign sym_closing = write & closing;
+  assign frame_cut = take & restart & in_frame;
   assign sym_valid = closed[head_bank];
   assign {sym_mask, sym_shift, sym_first, sym_last} = meta[head_bank];
 
diff -ru base/rtl/cckd_regs.sv patched/rtl/cckd_regs.sv
--- base/rtl/cckd_regs.sv
+++ patched/rtl/cckd_regs.sv
@@ -9,6 +9,7 @@
   output logic        mbist_start,       // MBIST_CTRL[0] written as 1 while idle
   input  logic        core_idle,
   input  logic        frame_active,
+  input  logic        frame_cut,
   input  logic [2:0]  fifo_count,
   input  logic        mbist_running,
   input  logic        mbist_done,
@@ -70,6 +71,9 @@
   logic        start_request;
   logic        start_refused;
   logic        reload_request;
+  logic        cut_event;
+  logic        cut_clear;
+  logic        frame_cut_seen;
 
   // CROSSINGS FROM THE RING
   cckd_sync u_sync_request (
@@ -138,7 +142,7 @@
   // BLOCK CLOCK GATE
   cckd_icg u_icg (
     .clk     (clk),
-    .en      (request_event | access_valid | rst),
+    .en      (request_event | access_valid | rst | cut_event),
     .test_en (scan_en),
     .gclk    (gclk)
   );
@@ -171,7 +175,7 @@
       ADDR_MBIST_CTRL:     read_value = {19'b0, mbist_fail, 1'b0, reload_request, mbist_done, mbist_running};
       ADDR_ACCESS_COUNT:   read_value = access_count;
       ADDR_DECISION_COUNT: read_value = decision_count;
-      ADDR_CORE_STATUS:    read_value = {28'b0, fifo_count, frame_active};
+      ADDR_CORE_STATUS:    read_value = {27'b0, frame_cut_seen, fifo_count, frame_active};
       default:             known = 1'b0;
     endcase
   end
@@ -181,6 +185,7 @@
   assign mbist_start    = execute && start_request && core_idle;
   assign access_clear   = execute && access_write && (access_addr == ADDR_ACCESS_COUNT);
   assign decision_clear = execute && access_write && (access_addr == ADDR_DECISION_COUNT);
+  assign cut_clear      = execute && access_write && (access_addr == ADDR_CORE_STATUS) && access_data[4];
 
   // REGISTERS
   always_ff @(posedge gclk) begin
@@ -204,6 +209,26 @@
       reload_request <= 1'b0;
   end
 
+  // CUT FLAG
+  // frame_cut comes from the framing logic across the block, so it is
+  // registered on the free clock before it opens the gate.
+  always_ff @(posedge clk) begin
+    if (rst)
+      cut_event <= 1'b0;
+    else
+      cut_event <= frame_cut;
+  end
+
+  // A cut that arrives with the clearing write stays set, so that none is lost
+  always_ff @(posedge gclk) begin
+    if (rst)
+      frame_cut_seen <= 1'b0;
+    else if (cut_event)
+      frame_cut_seen <= 1'b1;
+    else if (cut_clear)
+      frame_cut_seen <= 1'b0;
+  end
+
   // RESPONSE
   always_ff @(posedge gclk) begin
     if (execute) begin
