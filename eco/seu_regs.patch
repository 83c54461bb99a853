--- a/rtl/seu_regs.sv
+++ b/rtl/seu_regs.sv
@@ -2,7 +2,8 @@
 //
 // One access a cycle arrives from the AHB crossing (reg_valid). A read returns the addressed register
 // combinationally and a write takes effect at the same edge. Writes to ERR_LOG and MCHK_LOG clear them,
-// and a failure in the same cycle as the clear is kept as the first one logged after it.
+// and a failure in the same cycle as the clear is kept as the first one logged after it. ERR_FIRST and
+// MCHK_FIRST keep the first failure and machine check since their own clear, with the same rule.
 
 module seu_regs (
   input  logic                  core_clk,
@@ -55,7 +56,7 @@
   input  logic [15:0][7:0]      stage_fail_addr
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5E55_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5E55_0002;
 
   // word addresses
   localparam logic [9:0] ADDR_ID          = 10'h000;
@@ -66,12 +67,16 @@
   localparam logic [9:0] ADDR_ERR_INJ     = 10'h005;
   localparam logic [9:0] ADDR_ERR_LOG     = 10'h006;
   localparam logic [9:0] ADDR_MCHK_LOG    = 10'h007;
+  localparam logic [9:0] ADDR_ERR_FIRST   = 10'h00A;
+  localparam logic [9:0] ADDR_MCHK_FIRST  = 10'h00B;
 
   logic        write;
   logic        write_bist_ctrl;
   logic        write_err_inj;
   logic        clear_err_log;
   logic        clear_mchk_log;
+  logic        clear_err_first;
+  logic        clear_mchk_first;
 
   logic        inj_en;
   logic [5:0]  inj_macro;
@@ -85,6 +90,14 @@
   logic [3:0]  mchk_log_check;
   logic [7:0]  mchk_log_tag;
 
+  logic        err_first_valid;
+  logic [3:0]  err_first_check;
+  logic [15:0] err_first_beat;
+
+  logic        mchk_first_valid;
+  logic [3:0]  mchk_first_check;
+  logic [7:0]  mchk_first_tag;
+
   logic        bist_busy;
   logic [15:0] bist_cycles;
 
@@ -97,6 +110,8 @@
   assign write_err_inj = write && (reg_addr == ADDR_ERR_INJ);
   assign clear_err_log = write && (reg_addr == ADDR_ERR_LOG);
   assign clear_mchk_log = write && (reg_addr == ADDR_MCHK_LOG);
+  assign clear_err_first = write && (reg_addr == ADDR_ERR_FIRST);
+  assign clear_mchk_first = write && (reg_addr == ADDR_MCHK_FIRST);
 
   // BIST_CTRL
   always_ff @(posedge core_clk) begin
@@ -167,6 +182,40 @@
     end
   end
 
+  // ERR_FIRST
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      err_first_valid <= 1'b0;
+      err_first_check <= 4'd0;
+      err_first_beat <= 16'd0;
+    end else if (err_valid && (!err_first_valid || clear_err_first)) begin
+      err_first_valid <= 1'b1;
+      err_first_check <= err_check;
+      err_first_beat <= err_beat;
+    end else if (clear_err_first) begin
+      err_first_valid <= 1'b0;
+      err_first_check <= 4'd0;
+      err_first_beat <= 16'd0;
+    end
+  end
+
+  // MCHK_FIRST
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      mchk_first_valid <= 1'b0;
+      mchk_first_check <= 4'd0;
+      mchk_first_tag <= 8'd0;
+    end else if (mchk_valid && (!mchk_first_valid || clear_mchk_first)) begin
+      mchk_first_valid <= 1'b1;
+      mchk_first_check <= mchk_check;
+      mchk_first_tag <= mchk_tag;
+    end else if (clear_mchk_first) begin
+      mchk_first_valid <= 1'b0;
+      mchk_first_check <= 4'd0;
+      mchk_first_tag <= 8'd0;
+    end
+  end
+
   // BIST run control
   seu_bist_top u_bist (
     .clk(bist_clk),
@@ -226,6 +275,8 @@
       ADDR_ERR_INJ: reg_rdata = {8'd0, inj_beat, inj_check, 2'b00, inj_sticky, inj_arm};
       ADDR_ERR_LOG: reg_rdata = {err_log_valid, 3'd0, err_log_check, err_log_beat, err_log_count};
       ADDR_MCHK_LOG: reg_rdata = {mchk_log_valid, 3'd0, mchk_log_check, 16'd0, mchk_log_tag};
+      ADDR_ERR_FIRST: reg_rdata = {err_first_valid, 3'd0, err_first_check, err_first_beat, 8'd0};
+      ADDR_MCHK_FIRST: reg_rdata = {mchk_first_valid, 3'd0, mchk_first_check, 16'd0, mchk_first_tag};
       default: begin
         if (fail_rec_hit) begin
           reg_rdata = fail_rec;
