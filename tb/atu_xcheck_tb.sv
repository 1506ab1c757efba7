// Four-state control output check

`timescale 1ns/1ps

module atu_xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int SETTLE_CYCLES = 16;
  localparam int LIMIT_CYCLES = 3000;

  // clock and resets
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  int cycle;
  int released_cycles;
  int unknown_cycles;
  int failures;
  bit done;
  string unknown;
  string unknown_previous;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // request ports
  logic [3:0] req_valid;
  wire [3:0] req_ready;
  logic [63:0] req_data[4];
  wire [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  wire [57:0] rsp_data[4];

  // walk master
  wire [2:0] wm_arid;
  wire [47:0] wm_araddr;
  wire [7:0] wm_arlen;
  wire [2:0] wm_arsize;
  wire [1:0] wm_arburst;
  wire [3:0] wm_arcache;
  wire [2:0] wm_arprot;
  wire wm_arvalid;
  logic wm_arready;
  logic [2:0] wm_rid;
  logic [127:0] wm_rdata;
  logic [1:0] wm_rresp;
  logic wm_rlast;
  logic wm_rvalid;
  wire wm_rready;

  // shootdown port
  logic sd_cmd_valid;
  wire sd_cmd_ready;
  logic [63:0] sd_cmd_data;
  wire sd_ack_valid;
  logic sd_ack_ready;

  // AXI4-Lite
  logic [11:0] csr_awaddr;
  logic csr_awvalid;
  wire csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  logic csr_bready;
  logic [11:0] csr_araddr;
  logic csr_arvalid;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  logic csr_rready;

  wire cfg_clk_phase;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  atu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rq0_req_valid (req_valid[0]),
    .rq0_req_ready (req_ready[0]),
    .rq0_req_data  (req_data[0]),
    .rq0_rsp_valid (rsp_valid[0]),
    .rq0_rsp_ready (rsp_ready[0]),
    .rq0_rsp_data  (rsp_data[0]),
    .rq1_req_valid (req_valid[1]),
    .rq1_req_ready (req_ready[1]),
    .rq1_req_data  (req_data[1]),
    .rq1_rsp_valid (rsp_valid[1]),
    .rq1_rsp_ready (rsp_ready[1]),
    .rq1_rsp_data  (rsp_data[1]),
    .rq2_req_valid (req_valid[2]),
    .rq2_req_ready (req_ready[2]),
    .rq2_req_data  (req_data[2]),
    .rq2_rsp_valid (rsp_valid[2]),
    .rq2_rsp_ready (rsp_ready[2]),
    .rq2_rsp_data  (rsp_data[2]),
    .rq3_req_valid (req_valid[3]),
    .rq3_req_ready (req_ready[3]),
    .rq3_req_data  (req_data[3]),
    .rq3_rsp_valid (rsp_valid[3]),
    .rq3_rsp_ready (rsp_ready[3]),
    .rq3_rsp_data  (rsp_data[3]),
    .wm_arid       (wm_arid),
    .wm_araddr     (wm_araddr),
    .wm_arlen      (wm_arlen),
    .wm_arsize     (wm_arsize),
    .wm_arburst    (wm_arburst),
    .wm_arcache    (wm_arcache),
    .wm_arprot     (wm_arprot),
    .wm_arvalid    (wm_arvalid),
    .wm_arready    (wm_arready),
    .wm_rid        (wm_rid),
    .wm_rdata      (wm_rdata),
    .wm_rresp      (wm_rresp),
    .wm_rlast      (wm_rlast),
    .wm_rvalid     (wm_rvalid),
    .wm_rready     (wm_rready),
    .sd_cmd_valid  (sd_cmd_valid),
    .sd_cmd_ready  (sd_cmd_ready),
    .sd_cmd_data   (sd_cmd_data),
    .sd_ack_valid  (sd_ack_valid),
    .sd_ack_ready  (sd_ack_ready),
    .csr_awaddr    (csr_awaddr),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_bresp     (csr_bresp),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_araddr    (csr_araddr),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .cfg_clk_phase (cfg_clk_phase),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs
  localparam int CONTROLS = 19;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "rq0_req_ready", "rq1_req_ready", "rq2_req_ready", "rq3_req_ready",
    "rq0_rsp_valid", "rq1_rsp_valid", "rq2_rsp_valid", "rq3_rsp_valid",
    "rq0_rsp_data[57:56]", "rq1_rsp_data[57:56]", "rq2_rsp_data[57:56]", "rq3_rsp_data[57:56]",
    "wm_arvalid", "wm_arid", "wm_araddr", "wm_rready", "sd_cmd_ready", "sd_ack_valid", "cfg_clk_phase"
  };
  localparam int CSR_CONTROLS = 7;
  localparam string CSR_NAMES[CSR_CONTROLS] = '{
    "csr_awready", "csr_wready", "csr_bvalid", "csr_bresp", "csr_arready", "csr_rvalid", "csr_rresp"
  };

  function automatic string unknown_names();
    logic unknown[CONTROLS + CSR_CONTROLS];
    string names;
    unknown = '{
      $isunknown(req_ready[0]), $isunknown(req_ready[1]), $isunknown(req_ready[2]), $isunknown(req_ready[3]),
      $isunknown(rsp_valid[0]), $isunknown(rsp_valid[1]), $isunknown(rsp_valid[2]), $isunknown(rsp_valid[3]),
      $isunknown(rsp_data[0][57:56]), $isunknown(rsp_data[1][57:56]), $isunknown(rsp_data[2][57:56]),
      $isunknown(rsp_data[3][57:56]),
      $isunknown(wm_arvalid), $isunknown(wm_arid), $isunknown(wm_araddr), $isunknown(wm_rready),
      $isunknown(sd_cmd_ready), $isunknown(sd_ack_valid), $isunknown(cfg_clk_phase),
      $isunknown(csr_awready), $isunknown(csr_wready), $isunknown(csr_bvalid), $isunknown(csr_bresp),
      $isunknown(csr_arready), $isunknown(csr_rvalid), $isunknown(csr_rresp)
    };
    names = "";
    for (int i = 0; i < CONTROLS + CSR_CONTROLS; i++) begin
      if (unknown[i]) begin
        names = {names, " ", i < CONTROLS ? CONTROL_NAMES[i] : CSR_NAMES[i - CONTROLS]};
      end
    end
    return names;
  endfunction

  // Check after both resets have been high for 16 cycles
  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
      released_cycles++;
    end else begin
      released_cycles = 0;
    end
    if (released_cycles > SETTLE_CYCLES) begin
      unknown = unknown_names();
      if (unknown != "") begin
        unknown_cycles++;
      end
      // Report each change of the unknown set, not every cycle
      if (unknown != unknown_previous) begin
        $display("[%0d] unknown control outputs:%s", cycle, unknown == "" ? " none" : unknown);
      end
      unknown_previous = unknown;
    end
    if (!done && cycle > LIMIT_CYCLES) begin
      failures++;
      $display("[%0d] xcheck: watchdog expired", cycle);
      finish();
    end
  end

  function automatic void finish();
    done = 1'b1;
    failures += unknown_cycles;
    $display("xcheck: %0d cycles, %0d with an unknown control output", cycle, unknown_cycles);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d cycles with an unknown control output, %0d failures", unknown_cycles, failures);
      $error("xcheck failed");
    end
    $finish;
  endfunction

  // Walk memory
  // The context base is 0x1_0000. A level-1 read returns a pointer to
  // 0x2_0000 and a level-2 read a pointer to 0x3_0000, except odd level-2
  // indexes, which are 512 MB leaves. Level-3 reads are 64 KB leaves.
  function automatic logic [63:0] descriptor(logic [47:0] address);
    case (address[47:16])
      32'h1: return 64'h0000_0002_0000_0003;
      32'h2: return address[3] ? 64'h0000_0123_4000_0705 : 64'h0000_0003_0000_0003;
      32'h3: return {24'd0, 24'(address[27:4]), 8'h5a, 8'h05};
      default: return 64'h0;
    endcase
  endfunction

  logic [2:0] read_id[$];
  logic [47:0] read_address[$];

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      read_id.delete();
      read_address.delete();
    end else begin
      if (wm_arvalid && wm_arready) begin
        read_id.push_back(wm_arid);
        read_address.push_back(wm_araddr);
      end
      if (wm_rvalid && wm_rready) begin
        void'(read_id.pop_front());
        void'(read_address.pop_front());
      end
    end
  end

  always @(negedge core_clk) begin
    wm_arready = core_rst_n === 1'b1 && cycle % 3 != 0;
    wm_rvalid = core_rst_n === 1'b1 && read_id.size() > 0;
    wm_rid = wm_rvalid ? read_id[0] : 3'd0;
    wm_rdata = wm_rvalid ? {2{descriptor(read_address[0])}} : '0;
    wm_rresp = 2'd0;
    wm_rlast = 1'b1;
  end

  // Respond on every port
  always @(negedge core_clk) begin
    rsp_ready = 4'(cycle % 5 != 0 ? 4'hf : 4'h5);
  end

  // Step to the core edge that ends a cfg_clk cycle
  task automatic cfg_edge();
    do @(posedge core_clk); while (cfg_clk_phase !== 1'b1);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge core_clk);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      cfg_edge();
      address_done = address_done || (csr_awvalid && csr_awready);
      data_done = data_done || (csr_wvalid && csr_wready);
      @(negedge core_clk);
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
    end
    csr_bready = 1'b1;
    do cfg_edge(); while (csr_bvalid !== 1'b1);
    @(negedge core_clk);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do cfg_edge(); while (csr_arready !== 1'b1);
    @(negedge core_clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    do cfg_edge(); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
    @(negedge core_clk);
    csr_rready = 1'b0;
  endtask

  // Send one request on a port and wait until it is taken
  task automatic request(int port, logic write, logic [6:0] ctx, logic [47:0] va);
    @(negedge core_clk);
    req_valid[port] = 1'b1;
    req_data[port] = {write, 8'(port * 16 + cycle % 16), ctx, va};
    do @(posedge core_clk); while (req_ready[port] !== 1'b1);
    @(negedge core_clk);
    req_valid[port] = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    cycle = 0;
    released_cycles = 0;
    unknown_cycles = 0;
    failures = 0;
    done = 1'b0;
    unknown_previous = "";
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    rsp_ready = '0;
    for (int p = 0; p < 4; p++) begin
      req_data[p] = '0;
    end
    wm_arready = 1'b0;
    wm_rvalid = 1'b0;
    wm_rid = '0;
    wm_rdata = '0;
    wm_rresp = '0;
    wm_rlast = 1'b0;
    sd_cmd_valid = 1'b0;
    sd_cmd_data = '0;
    sd_ack_ready = 1'b0;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;

    // Apply the power-on reset
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(24);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("[%0d] xcheck: power-on reset released", cycle);
    wait_cycles(SETTLE_CYCLES + 4);

    // Miss on every port with walks off and no context
    for (int p = 0; p < 4; p++) begin
      request(p, 1'b0, 7'd9, 48'h0000_1234_0000 + 48'(p) * 48'h1_0000);
    end
    wait_cycles(40);
    $display("[%0d] xcheck: requests on an unwritten context sent", cycle);

    // Program context 1 and enable walks
    csr_read(12'h000, data);
    $display("[%0d] xcheck: ID reads %08h", cycle, data);
    csr_write(12'h010, 32'd1);
    csr_write(12'h014, 32'h0001_0000);
    csr_write(12'h018, 32'h0000_0000);
    csr_write(12'h01C, 32'd1);
    do csr_read(12'h008, data); while (data[0]);
    csr_write(12'h004, 32'd1);
    $display("[%0d] xcheck: context 1 written and walks enabled", cycle);

    // Walk small and large pages from every port, then hit them
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        request(p, 1'(p), 7'd1, {6'd0, 13'd2, 13'(p), 16'h0040});
        request(p, 1'b0, 7'd1, {6'd0, 13'd3, 13'(p), 16'h0080});
      end
      wait_cycles(80);
    end
    $display("[%0d] xcheck: walks and hits on every port done", cycle);

    // Shoot down context 1
    @(negedge core_clk);
    sd_cmd_valid = 1'b1;
    sd_cmd_data = {2'd1, 7'd1, 7'd0, 32'd0, 16'd0};
    do @(posedge core_clk); while (sd_cmd_ready !== 1'b1);
    @(negedge core_clk);
    sd_cmd_valid = 1'b0;
    sd_ack_ready = 1'b1;
    do @(posedge core_clk); while (sd_ack_valid !== 1'b1);
    @(negedge core_clk);
    sd_ack_ready = 1'b0;
    $display("[%0d] xcheck: context shootdown acknowledged", cycle);

    // Read the fault log
    csr_read(12'h040, data);
    $display("[%0d] xcheck: FAULT_STATUS reads %08h", cycle, data);
    wait_cycles(40);
    finish();
  end

endmodule
