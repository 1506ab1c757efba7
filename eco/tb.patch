--- a/tb/atu_tb.sv
+++ b/tb/atu_tb.sv
@@ -751,7 +751,7 @@
         return;
       end
       if (csr_bvalid === 1'b1) begin
-        if (csr_bresp !== 2'd0) begin
+        if (csr_bresp !== register_response(address)) begin
           fail($sformatf("write to %03h answered bresp %0d", address, csr_bresp));
         end
         cfg_slot();
@@ -807,7 +807,7 @@
       end
       if (csr_rvalid === 1'b1 && csr_rready) begin
         data = csr_rdata;
-        if (csr_rresp !== 2'd0) begin
+        if (csr_rresp !== register_response(address)) begin
           fail($sformatf("read of %03h answered rresp %0d", address, csr_rresp));
         end
         cfg_slot();
@@ -1140,8 +1140,8 @@
     if (third >= 0) contexts.push_back(third);
     power_on();
     csr_read(REG_ID, id);
-    if (id[31:16] !== 16'h4154 || id[7:0] !== 8'h00 || int'(id[15:8]) != banks) begin
-      fail($sformatf("ID reads %08h, expected 4154_%02h00", id, banks));
+    if (id !== register_id(banks)) begin
+      fail($sformatf("ID reads %08h, expected %08h", id, register_id(banks)));
     end
     foreach (contexts[i]) begin
       program_context(7'(contexts[i]));
@@ -2292,6 +2292,324 @@
     csr_expect(REG_FAULT_STATUS, 32'hffff_0000, {16'd1, 16'd0});
     send(0, 1'b0, 7'd40, table_va(1, 1, 1) | 48'h0001_0000);
     wait_idle();
+    check_register_map();
+  endtask
+
+  // register map and responses
+
+  bit [31:0] expected_index;
+  bit [47:16] expected_base;
+  bit [31:0] expected_fault[3];
+
+  // Predict a read of the idle unit from the model and the values written.
+  function automatic bit [31:0] register_expected(bit [11:0] address);
+    bit [31:0] valid;
+    if (!register_mapped(address)) begin
+      return 32'd0;
+    end
+    case (address[11:2])
+      10'h000: return register_id(banks);
+      10'h001: return {31'd0, model.walk_enable};
+      10'h004: return expected_index;
+      10'h005: return {expected_base[31:16], 16'd0};
+      10'h006: return {16'd0, expected_base[47:32]};
+      10'h008, 10'h009, 10'h00a, 10'h00b: begin
+        for (int b = 0; b < 32; b++) begin
+          valid[b] = model.context_valid[32 * int'(address[3:2]) + b];
+        end
+        return valid;
+      end
+      10'h010: return expected_fault[0];
+      10'h011: return expected_fault[1];
+      10'h012: return expected_fault[2];
+      default: return 32'd0;
+    endcase
+  endfunction
+
+  // Read every word address, or only those in the table, with bits 1 and 0 varied.
+  task automatic expect_registers(bit every_word);
+    bit [11:0] address;
+    for (int word = 0; word < 1024; word++) begin
+      address = {10'(word), 2'(word)};
+      if (every_word || register_mapped(address)) begin
+        csr_expect(address, 32'hffff_ffff, register_expected(address));
+      end
+    end
+  endtask
+
+  // Hold AR valid from one handshake to the next, so that the reads follow with no idle cycle.
+  task automatic csr_read_burst(bit [11:0] addresses[$]);
+    bit ar_go;
+    int sent;
+    int received;
+    int slots;
+    wait (!csr_read_busy);
+    csr_read_busy = 1'b1;
+    cfg_slot();
+    sent = 0;
+    received = 0;
+    slots = 0;
+    csr_araddr = addresses[0];
+    csr_arvalid = 1'b1;
+    csr_rready = 1'b1;
+    while (received < addresses.size() && slots < 16 * addresses.size()) begin
+      ar_go = csr_arvalid && csr_arready === 1'b1;
+      if (csr_rvalid === 1'b1) begin
+        if (csr_rresp !== register_response(addresses[received])
+            || csr_rdata !== register_expected(addresses[received])) begin
+          fail($sformatf("read %0d of a burst, of %03h, answered %08h rresp %0d, expected %08h rresp %0d",
+                         received, addresses[received], csr_rdata, csr_rresp,
+                         register_expected(addresses[received]), register_response(addresses[received])));
+        end
+        received++;
+      end
+      cfg_slot();
+      slots++;
+      if (ar_go) begin
+        sent++;
+        csr_arvalid = sent < addresses.size();
+        csr_araddr = csr_arvalid ? addresses[sent] : 12'(random32());
+      end
+    end
+    if (received < addresses.size()) begin
+      fail($sformatf("burst of %0d reads got %0d answers", addresses.size(), received));
+    end
+    csr_arvalid = 1'b0;
+    csr_rready = 1'b0;
+    csr_read_busy = 1'b0;
+  endtask
+
+  // Present the next AW and W as soon as both of the last were taken, with bready high throughout.
+  task automatic csr_write_burst(bit [11:0] addresses[$], bit [31:0] values[$]);
+    bit aw_go;
+    bit w_go;
+    int sent;
+    int received;
+    int slots;
+    wait (!csr_write_busy);
+    csr_write_busy = 1'b1;
+    cfg_slot();
+    sent = 0;
+    received = 0;
+    slots = 0;
+    csr_awaddr = addresses[0];
+    csr_wdata = values[0];
+    csr_wstrb = 4'hf;
+    csr_awvalid = 1'b1;
+    csr_wvalid = 1'b1;
+    csr_bready = 1'b1;
+    while (received < addresses.size() && slots < 16 * addresses.size()) begin
+      aw_go = csr_awvalid && csr_awready === 1'b1;
+      w_go = csr_wvalid && csr_wready === 1'b1;
+      if (csr_bvalid === 1'b1) begin
+        if (csr_bresp !== register_response(addresses[received])) begin
+          fail($sformatf("write %0d of a burst, to %03h, answered bresp %0d", received, addresses[received],
+                         csr_bresp));
+        end
+        received++;
+      end
+      cfg_slot();
+      slots++;
+      if (aw_go) begin
+        csr_awvalid = 1'b0;
+      end
+      if (w_go) begin
+        csr_wvalid = 1'b0;
+      end
+      if (!csr_awvalid && !csr_wvalid && sent < addresses.size()) begin
+        sent++;
+        if (sent < addresses.size()) begin
+          csr_awaddr = addresses[sent];
+          csr_wdata = values[sent];
+          csr_awvalid = 1'b1;
+          csr_wvalid = 1'b1;
+        end
+      end
+    end
+    if (received < addresses.size()) begin
+      fail($sformatf("burst of %0d writes got %0d answers", addresses.size(), received));
+    end
+    csr_awvalid = 1'b0;
+    csr_wvalid = 1'b0;
+    csr_bready = 1'b0;
+    csr_write_busy = 1'b0;
+  endtask
+
+  // Start a write and a read lead cfg cycles apart, the write first when lead is positive.
+  task automatic csr_pair(bit [11:0] write_address, bit [31:0] value, bit [11:0] read_address, int lead);
+    fork
+      begin
+        if (lead < 0) begin
+          wait_cycles(-2 * lead);
+        end
+        csr_write(write_address, value);
+      end
+      begin
+        if (lead > 0) begin
+          wait_cycles(2 * lead);
+        end
+        csr_expect(read_address, 32'hffff_ffff, register_expected(read_address));
+      end
+    join
+  endtask
+
+  // Hold an unmapped access without its response and assert cfg_rst_n alone, offset cycles after the address was taken.
+  task automatic cfg_reset_in_access(bit write, int offset);
+    bit [11:0] address;
+    bit aw_go;
+    bit w_go;
+    bit ar_go;
+    int slots;
+    longint released;
+    address = write ? 12'h3a8 : 12'h0fc;
+    wait (!csr_write_busy && !csr_read_busy);
+    csr_write_busy = 1'b1;
+    csr_read_busy = 1'b1;
+    cfg_slot();
+    csr_awaddr = address;
+    csr_wdata = 32'h0000_0003;
+    csr_wstrb = 4'hf;
+    csr_araddr = address;
+    csr_awvalid = write;
+    csr_wvalid = write;
+    csr_arvalid = !write;
+    csr_bready = 1'b0;
+    csr_rready = 1'b0;
+    slots = 0;
+    while ((csr_awvalid || csr_wvalid || csr_arvalid) && slots < 64) begin
+      aw_go = csr_awvalid && csr_awready === 1'b1;
+      w_go = csr_wvalid && csr_wready === 1'b1;
+      ar_go = csr_arvalid && csr_arready === 1'b1;
+      cfg_slot();
+      slots++;
+      if (aw_go) begin
+        csr_awvalid = 1'b0;
+      end
+      if (w_go) begin
+        csr_wvalid = 1'b0;
+      end
+      if (ar_go) begin
+        csr_arvalid = 1'b0;
+      end
+    end
+    if (slots >= 64) begin
+      fail($sformatf("%0s of %03h was not accepted", write ? "write" : "read", address));
+    end
+    wait_cycles(offset);
+    $display("[%0d] cfg reset %0d cycles into an unmapped %0s, response valid %b", cycle, offset,
+             write ? "write" : "read", write ? csr_bvalid : csr_rvalid);
+    cfg_rst_n = 1'b0;
+    wait_cycles(16);
+    csr_awvalid = 1'b0;
+    csr_wvalid = 1'b0;
+    csr_arvalid = 1'b0;
+    cfg_rst_n = 1'b1;
+    released = cycle;
+    csr_write_busy = 1'b0;
+    csr_read_busy = 1'b0;
+    model.walk_enable = 1'b0;
+    for (int c = 0; c < 128; c++) begin
+      model.context_valid[c] = 1'b0;
+    end
+    expected_index = 32'd0;
+    expected_base = '0;
+    expected_fault = '{32'd0, 32'd0, 32'd0};
+
+    // read data cleared in the first cycle after the reset
+    @(negedge core_clk);
+    if (csr_rdata !== 32'h0) begin
+      fail($sformatf("csr_rdata is %08h in the first cycle after a cfg reset", csr_rdata));
+    end
+
+    // unmapped accesses from the first cfg_clk edge on, then ID
+    fork
+      csr_write(12'h0c8 + 12'(4 * offset), 32'h0000_0003);
+      csr_expect(12'h3f0 - 12'(4 * offset), 32'hffff_ffff, 32'h0);
+    join
+    if (cycle - released > 30) begin
+      fail($sformatf("first AXI4-Lite access after the cfg reset took %0d cycles", cycle - released));
+    end
+    csr_expect(REG_ID, 32'hffff_ffff, register_id(banks));
+  endtask
+
+  task automatic check_register_map();
+    bit [47:0] va;
+    bit [11:0] address;
+    bit [11:0] reads[$];
+    bit [11:0] writes[$];
+    bit [31:0] values[$];
+
+    // a logged fault and known values in the writable registers
+    csr_write(REG_FAULT_STATUS, 32'h1);
+    va = table_va(6, 7, 8) | 48'h89ab;
+    send(0, 1'b0, 7'd50, va);
+    wait_idle();
+    expected_fault = '{{16'd1, 1'b0, 7'd50, 3'd0, 2'd0, 2'd1, 1'b1}, {va[31:16], 16'd0}, {16'd0, va[47:32]}};
+    expected_index = 32'd41;
+    expected_base = 32'h5a5a_a5a5;
+    csr_write(REG_CTX_INDEX, expected_index);
+    csr_write(REG_CTX_BASE_LO, {expected_base[31:16], 16'd0});
+    csr_write(REG_CTX_BASE_HI, {16'd0, expected_base[47:32]});
+    set_walk_enable(1'b0);
+
+    // every word address read
+    expect_registers(1'b1);
+    $display("[%0d] register map: 1024 word addresses read", cycle);
+
+    // every unmapped and read-only word written
+    // The data is 3 because it would change every writable register, by a read command into CTX_BASE and by
+    // clearing the fault log among others, so a write that lands anywhere shows at the next read-back.
+    for (int word = 0; word < 1024; word++) begin
+      address = {10'(word), 2'(word)};
+      if (!register_mapped(address) || register_read_only(address)) begin
+        csr_write(address, 32'h0000_0003, 4'(word % 15 + 1), word % 3);
+      end
+      if (word % 128 == 127) begin
+        expect_registers(1'b0);
+      end
+    end
+    $display("[%0d] register map: unmapped and read-only words written", cycle);
+
+    // strobes of 0 to unmapped words
+    for (int order = 0; order < 3; order++) begin
+      csr_write(12'h00c + 12'(order), 32'h0000_0003, 4'h0, order);
+      csr_write(12'hffc - 12'(4 * order), 32'hffff_ffff, 4'h0, order);
+    end
+    expect_registers(1'b0);
+
+    // back-to-back reads beside back-to-back writes, mapped and unmapped mixed
+    writes = '{12'h00c, REG_CTX_INDEX, 12'h030, REG_CTX_BASE_LO, 12'hffc, REG_ID, 12'h04c, REG_CTX_BASE_HI,
+               12'h03c, REG_FAULT_VA_LO, 12'h800, REG_CTRL};
+    values = '{32'h3, 32'd40, 32'h3, 32'h1234_0000, 32'h3, 32'h3, 32'h3, 32'h0000_4321,
+               32'h3, 32'h3, 32'h3, 32'h0};
+    reads = '{REG_ID, 12'h00c, REG_CTX_VALID0, 12'h030, REG_FAULT_VA_HI, 12'h04d, REG_STATUS, 12'hffc,
+              REG_CTX_CMD, 12'h03e, REG_FAULT_STATUS, 12'h400, REG_CTX_VALID0 + 12'd12, 12'h00f};
+    fork
+      csr_write_burst(writes, values);
+      csr_read_burst(reads);
+    join
+    expected_index = 32'd40;
+    expected_base = 32'h4321_1234;
+    expect_registers(1'b0);
+    $display("[%0d] register map: back-to-back transfers checked", cycle);
+
+    // a read and a write in flight together, one mapped and one not, in either order
+    for (int lead = -2; lead <= 2; lead++) begin
+      csr_pair(12'h050 + 12'(4 * (lead + 2)), 32'h0000_0003, REG_CTX_INDEX, lead);
+      csr_pair(REG_CTX_INDEX, lead % 2 == 0 ? 32'd40 : 32'd41, 12'h0a0 + 12'(4 * (lead + 2)), lead);
+      expected_index = lead % 2 == 0 ? 32'd40 : 32'd41;
+      csr_pair(REG_ID, 32'h0000_0003, 12'h3fc, lead);
+    end
+    expect_registers(1'b0);
+    $display("[%0d] register map: reads and writes in flight together checked", cycle);
+
+    // cfg reset alone in an unmapped access
+    for (int offset = 0; offset < 4; offset++) begin
+      cfg_reset_in_access(1'b0, offset);
+      cfg_reset_in_access(1'b1, offset);
+    end
+    expect_registers(1'b0);
+    $display("[%0d] register map: cfg resets in unmapped accesses checked", cycle);
   endtask
 
   // resets in traffic
--- a/tb/atu_xcheck_tb.sv
+++ b/tb/atu_xcheck_tb.sv
@@ -420,6 +420,27 @@
     // Read the fault log
     csr_read(12'h040, data);
     $display("[%0d] xcheck: FAULT_STATUS reads %08h", cycle, data);
+
+    // Apply the cfg reset alone, then answer an unmapped read and write
+    cfg_rst_n = 1'b0;
+    wait_cycles(12);
+    cfg_rst_n = 1'b1;
+    $display("[%0d] xcheck: cfg reset alone released", cycle);
+    wait_cycles(SETTLE_CYCLES + 4);
+    csr_read(12'h00C, data);
+    csr_write(12'h03C, 32'd3);
+    $display("[%0d] xcheck: unmapped read and write answered after the cfg reset", cycle);
+
+    // Apply the core reset alone, then answer an unmapped read and write
+    core_rst_n = 1'b0;
+    wait_cycles(12);
+    core_rst_n = 1'b1;
+    $display("[%0d] xcheck: core reset alone released", cycle);
+    wait_cycles(SETTLE_CYCLES + 4);
+    csr_read(12'h3FC, data);
+    csr_write(12'h04C, 32'd3);
+    csr_read(12'h000, data);
+    $display("[%0d] xcheck: ID reads %08h after the core reset", cycle, data);
     wait_cycles(40);
     finish();
   end
