--- a/tb/seu_tb_env.sv
+++ b/tb/seu_tb_env.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_ERR_LOG     = 12'h018;
   localparam logic [11:0] REG_MCHK_LOG    = 12'h01C;
   localparam logic [11:0] REG_FAIL_REC    = 12'h100;
-  localparam logic [31:0] ID_VALUE        = 32'h5E55_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h5E55_0002;
 
   localparam int MACROS = 48;
 
