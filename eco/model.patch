--- a/model/atu_model_pkg.sv
+++ b/model/atu_model_pkg.sv
@@ -7,6 +7,10 @@
   localparam logic [1:0] MODEL_PERMISSION_FAULT = 2'd2;
   localparam logic [1:0] MODEL_BUS_ERROR = 2'd3;
 
+  localparam logic [1:0] CSR_OKAY = 2'b00;
+  localparam logic [1:0] CSR_SLVERR = 2'b10;
+  localparam logic [7:0] CSR_VERSION = 8'd1;
+
   localparam logic [1:0] KIND_ALL = 2'd0;
   localparam logic [1:0] KIND_CONTEXT = 2'd1;
   localparam logic [1:0] KIND_PAGE = 2'd2;
@@ -323,6 +327,24 @@
 
   endclass
 
+  // register map
+
+  function automatic bit register_mapped(bit [11:0] address);
+    return address[11:2] inside {10'h000, 10'h001, 10'h002, [10'h004:10'h00b], [10'h010:10'h012]};
+  endfunction
+
+  function automatic bit register_read_only(bit [11:0] address);
+    return address[11:2] inside {10'h000, 10'h002, [10'h008:10'h00b], 10'h011, 10'h012};
+  endfunction
+
+  function automatic logic [1:0] register_response(bit [11:0] address);
+    return register_mapped(address) ? CSR_OKAY : CSR_SLVERR;
+  endfunction
+
+  function automatic bit [31:0] register_id(int bank_count);
+    return {16'h4154, 8'(bank_count), CSR_VERSION};
+  endfunction
+
   // Check the model against hand-worked cases and return the number of errors.
   function automatic int self_test();
     atu_model model;
@@ -330,9 +352,19 @@
     bit [47:0] level1;
     bit [47:0] va;
     int errors;
+    int mapped;
     errors = 0;
     model = new(4);
 
+    // register map
+    mapped = 0;
+    for (int word = 0; word < 1024; word++) begin
+      mapped += int'(register_mapped(12'(4 * word)));
+    end
+    if (mapped != 14 || register_mapped(12'h00c) || !register_mapped(12'h01f) || register_mapped(12'h04c)) errors++;
+    if (register_response(12'h030) != CSR_SLVERR || register_response(12'h048) != CSR_OKAY) errors++;
+    if (!register_read_only(12'h02c) || register_read_only(12'h040) || register_id(4) != 32'h4154_0401) errors++;
+
     // hash and set
     if (model.bank_of(48'h0000_0001_0000) != 1) errors++;
     if (model.bank_of(48'h0000_0201_0000) != 0) errors++;
