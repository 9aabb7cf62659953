--- a/rtl/aec_coef.sv
+++ b/rtl/aec_coef.sv
@@ -18,6 +18,7 @@
   input  logic [3:0]  mu_coef,
   input  logic [31:0] coef_delta,
   input  logic        clear,
+  input  logic        freeze,
 
   input  logic        wr_en,
   input  logic [2:0]  wr_index,
@@ -295,7 +296,7 @@
   // Write the stepped coefficients
   // coef_write is the only enable of a step write and is kept as one net, so
   // that a later metal change can gate it.
-  assign coef_write = state == WRITE;
+  assign coef_write = state == WRITE && !freeze;
   assign step_size  = clamped ? '1 : quotient;
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/aec_regs.sv
+++ b/rtl/aec_regs.sv
@@ -11,6 +11,7 @@
   output logic        ack,
   output logic [31:0] ack_rdata,
   output logic        adapt_en,
+  output logic        freeze,
   output logic        clear_request,
   input  logic        clear_done,
   output logic [3:0]  mu_w,
@@ -93,8 +94,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adapt_en <= 1'b0;
+      freeze   <= 1'b0;
     end else if (write && req_addr == ADDR_CTRL) begin
       adapt_en <= req_wdata[0];
+      freeze   <= req_wdata[8];
     end
   end
 
@@ -182,7 +185,7 @@
     end else begin
       case (req_addr)
         ADDR_ID:           read_value = ID_VALUE;
-        ADDR_CTRL:         read_value = {27'd0, clear_request, 3'd0, adapt_en};
+        ADDR_CTRL:         read_value = {23'd0, freeze, 3'd0, clear_request, 3'd0, adapt_en};
         ADDR_STATUS:       read_value = {27'd0, status_bist, status_late, status_overrun, status_busy, status_ready};
         ADDR_MU:           read_value = {20'd0, mu_coef, 4'd0, mu_w};
         ADDR_DELTA:        read_value = delta;
--- a/rtl/rawson_aec.sv
+++ b/rtl/rawson_aec.sv
@@ -125,6 +125,7 @@
   logic        ack;
   logic [31:0] ack_rdata;
   logic        adapt_en;
+  logic        freeze;
   logic        clear_request;
   logic        clear_done;
   logic [3:0]  mu_w;
@@ -174,6 +175,7 @@
     .ack           (ack),
     .ack_rdata     (ack_rdata),
     .adapt_en      (adapt_en),
+    .freeze        (freeze),
     .clear_request (clear_request),
     .clear_done    (clear_done),
     .mu_w          (mu_w),
@@ -677,6 +679,7 @@
     .mu_coef      (mu_coef),
     .coef_delta   (coef_delta),
     .clear        (coef_clear),
+    .freeze       (freeze),
     .wr_en        (coef_wr_en),
     .wr_index     (coef_wr_index),
     .wr_data      (coef_wr_data),
--- a/design.json
+++ b/design.json
@@ -56,6 +56,7 @@
   ],
   "bench": {
     "top": "rawson_aec_tb",
+    "defines": ["FREEZE_REVISION"],
     "files": [
       "tb/rawson_aec_tb.sv"
     ],
@@ -73,7 +74,9 @@
       "+test=reset_alone",
       "+test=reset_sweep +verilator+rand+reset+2",
       "+test=clear",
-      "+test=late"
+      "+test=late",
+      "+test=freeze",
+      "+test=freeze_reset"
     ]
   },
   "spec": "doc/plan.rst",
