--- a/rtl/atu_cfg.sv
+++ b/rtl/atu_cfg.sv
@@ -67,11 +67,17 @@
   localparam logic [9:0] ADDR_FAULT_VA_LO = 10'h011;
   localparam logic [9:0] ADDR_FAULT_VA_HI = 10'h012;
 
-  localparam logic [31:0] ID_VALUE = {16'h4154, 8'(BANKS), 8'h00};
+  localparam logic [31:0] ID_VALUE = {16'h4154, 8'(BANKS), 8'h01};
 
-  // responses are always OKAY
-  assign csr_bresp = 2'b00;
-  assign csr_rresp = 2'b00;
+  function automatic logic mapped(input logic [9:0] address);
+    case (address)
+      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CTX_INDEX, ADDR_CTX_BASE_LO,
+      ADDR_CTX_BASE_HI, ADDR_CTX_CMD, ADDR_CTX_VALID0, ADDR_CTX_VALID1,
+      ADDR_CTX_VALID2, ADDR_CTX_VALID3, ADDR_FAULT_STATUS, ADDR_FAULT_VA_LO,
+      ADDR_FAULT_VA_HI: mapped = 1'b1;
+      default: mapped = 1'b0;
+    endcase
+  endfunction
 
   // Readies and valids fall at the first edge of a reset, one cycle before
   // the logic behind them is cleared, so no transfer lands in logic in reset.
@@ -133,6 +139,10 @@
     end
   end
 
+  // Answer an unmapped address with SLVERR. The held write address is stable
+  // from the AW handshake to the B handshake, so the response needs no flop.
+  assign csr_bresp = {!mapped(write_address), 1'b0};
+
   // decode the write in progress
   logic register_write;
   logic write_ctrl;
@@ -405,6 +415,9 @@
     endcase
   end
 
+  // The held read address is stable from the AR handshake to the R handshake.
+  assign csr_rresp = {!mapped(read_address), 1'b0};
+
   // answer one read at a time
   always_ff @(posedge cfg_clk) begin
     if (!late_rst_n) begin
