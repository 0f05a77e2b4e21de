diff -u a/rtl/callao_ime.sv b/rtl/callao_ime.sv
--- a/rtl/callao_ime.sv
+++ b/rtl/callao_ime.sv
@@ -100,6 +100,7 @@
   logic        fill_waiting;
   logic        block_waiting;
   logic        search_running;
+  logic [15:0] result_count;
 
   assign status = {search_running, block_waiting, fill_waiting, fill_column, column_filled};
 
@@ -125,6 +126,7 @@
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
     .status         (status),
+    .results        (result_count),
     .lambda         (lambda),
     .weight         (weight)
   );
@@ -649,4 +651,19 @@
     .res_ready     (res_ready)
   );
 
+  // --------------------------------------------------------------------------
+  // Result count
+  // --------------------------------------------------------------------------
+
+  logic result_transfer;
+
+  assign result_transfer = res_valid & res_ready;
+
+  ime_result_count u_result_count (
+    .clk      (clk),
+    .reset    (reset_merge),
+    .transfer (result_transfer),
+    .count    (result_count)
+  );
+
 endmodule
diff -u a/rtl/ime_config.sv b/rtl/ime_config.sv
--- a/rtl/ime_config.sv
+++ b/rtl/ime_config.sv
@@ -26,13 +26,15 @@
   input  logic        s_axil_rready,
 
   input  logic [22:0] status,
+  input  logic [15:0] results,
   output logic [11:0] lambda,
   output logic [18:0] weight
 );
 
-  localparam logic [5:0] LAMBDA_WORD = 6'h00;
-  localparam logic [5:0] WEIGHT_WORD = 6'h01;
-  localparam logic [5:0] STATUS_WORD = 6'h02;
+  localparam logic [5:0] LAMBDA_WORD  = 6'h00;
+  localparam logic [5:0] WEIGHT_WORD  = 6'h01;
+  localparam logic [5:0] STATUS_WORD  = 6'h02;
+  localparam logic [5:0] RESULTS_WORD = 6'h03;
 
   logic port_closed;
 
@@ -116,14 +118,15 @@
   assign s_axil_arready = read_ready_q & ~port_closed;
   assign read_fire      = s_axil_arvalid & s_axil_arready;
 
-  // STATUS comes straight from core flops; the clocks are related, so this
-  // is an ordinary timed path.
+  // STATUS and RESULTS come straight from core flops; the clocks are
+  // related, so these are ordinary timed paths.
   always_comb begin
     case (s_axil_araddr[7:2])
-      LAMBDA_WORD: read_value = {20'd0, lambda_q};
-      WEIGHT_WORD: read_value = {13'd0, weight_q};
-      STATUS_WORD: read_value = {9'd0, status};
-      default:     read_value = 32'd0;
+      LAMBDA_WORD:  read_value = {20'd0, lambda_q};
+      WEIGHT_WORD:  read_value = {13'd0, weight_q};
+      STATUS_WORD:  read_value = {9'd0, status};
+      RESULTS_WORD: read_value = {16'd0, results};
+      default:      read_value = 32'd0;
     endcase
   end
 
