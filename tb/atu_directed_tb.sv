// Directed testbench

`timescale 1ns/1ps

module atu_directed_tb;
  import atu_model_pkg::*;

  localparam int BANKS = 2;
  localparam longint WATCHDOG_EDGES = 20000;
  localparam int HIT_LATENCY = 7;
  localparam int QUIET_EDGES = 40;

  // clock and resets
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  longint edges;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.4165;
      core_clk = ~core_clk;
    end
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTX_INDEX = 12'h010;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h014;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h018;
  localparam logic [11:0] REG_CTX_CMD = 12'h01C;

  // run state
  atu_model model;
  string test_name;
  int errors;
  bit finished;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      $display("BENCH FAIL %s", message);
    end else begin
      $display("[%0d] also: %s", edges, message);
    end
  endfunction

  function automatic string outcome_text(logic [1:0] status, logic [7:0] peer, logic [39:0] pa);
    return $sformatf("status %0d peer %02h pa %010h", status, peer, pa);
  endfunction

  // edge monitor
  typedef struct {
    longint taken;
    logic [57:0] word;
  } response_t;

  typedef struct {
    bit [2:0] id;
    bit [47:0] address;
    bit [127:0] data;
    longint due;
  } read_t;

  longint accepted_edge[4];
  int accepted_on[4];
  int accepted_count;
  response_t responses[4][$];
  int response_count;
  read_t open_reads[$];
  bit id_busy[8];
  int read_total;
  int read_count[bit [47:0]];
  bit read_presenting;
  read_t read_current;
  int commands_taken;
  int acks_taken;

  function automatic int reads_of(bit [47:0] address);
    if (read_count.exists(address)) begin
      return read_count[address];
    end
    return 0;
  endfunction

  // Sample every channel at the edge, before the unit's registers update.
  always @(posedge core_clk) begin
    read_t read;
    edges = edges + 1;
    if (core_rst_n === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          accepted_edge[p] = edges;
          accepted_on[p]++;
          accepted_count++;
        end
        if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
          responses[p].push_back('{taken: edges, word: rsp_data[p]});
          response_count++;
        end
      end

      if (wm_arvalid === 1'b1 && wm_arready) begin
        if ({wm_arlen, wm_arsize, wm_arburst, wm_arcache, wm_arprot} != {8'd0, 3'd3, 2'd1, 4'b0010, 3'b000}
            || wm_araddr[2:0] != 3'd0) begin
          fail($sformatf("walk read at %012h is malformed", wm_araddr));
        end
        if (id_busy[wm_arid]) begin
          fail($sformatf("walk read at %012h reuses id %0d", wm_araddr, wm_arid));
        end
        id_busy[wm_arid] = 1'b1;
        read.id = wm_arid;
        read.address = wm_araddr;
        read.data = model.read_line(wm_araddr);
        read.due = edges + 4 + longint'(read_total % 5);
        open_reads.push_back(read);
        read_total++;
        read_count[wm_araddr] = reads_of(wm_araddr) + 1;
      end
      if (read_presenting && wm_rready === 1'b1) begin
        id_busy[read_current.id] = 1'b0;
        read_presenting = 1'b0;
      end

      if (sd_cmd_valid && sd_cmd_ready === 1'b1) begin
        commands_taken++;
      end
      if (sd_ack_valid === 1'b1 && sd_ack_ready) begin
        acks_taken++;
        if (acks_taken > commands_taken) begin
          fail("shootdown acknowledge without a command");
        end
      end
    end
  end

  // walk master memory
  always @(negedge core_clk) begin
    if (!read_presenting && open_reads.size() > 0 && open_reads[0].due <= edges) begin
      read_current = open_reads.pop_front();
      read_presenting = 1'b1;
    end
    wm_rvalid = read_presenting;
    wm_rid = read_current.id;
    wm_rdata = read_presenting ? read_current.data : '0;
    wm_rresp = 2'd0;
    wm_rlast = 1'b1;
    wm_arready = edges % 3 != 0;
  end

  // handshake stability
  int channel_failures[6];
  bit checks_off;

  assign checks_off = core_rst_n !== 1'b1;

  atu_handshake_check #(.WIDTH(58), .NAME("rq0 response")) u_check_response0 (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (rsp_valid[0]), .ready (rsp_ready[0]), .payload (rsp_data[0]), .failures (channel_failures[0]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq1 response")) u_check_response1 (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (rsp_valid[1]), .ready (rsp_ready[1]), .payload (rsp_data[1]), .failures (channel_failures[1]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq2 response")) u_check_response2 (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (rsp_valid[2]), .ready (rsp_ready[2]), .payload (rsp_data[2]), .failures (channel_failures[2]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq3 response")) u_check_response3 (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (rsp_valid[3]), .ready (rsp_ready[3]), .payload (rsp_data[3]), .failures (channel_failures[3]));
  atu_handshake_check #(.WIDTH(71), .NAME("walk read address")) u_check_address (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (wm_arvalid), .ready (wm_arready),
    .payload ({wm_arid, wm_araddr, wm_arlen, wm_arsize, wm_arburst, wm_arcache, wm_arprot}),
    .failures (channel_failures[4]));
  atu_handshake_check #(.WIDTH(1), .NAME("shootdown acknowledge")) u_check_ack (
    .clk (core_clk), .enable (1'b1), .in_reset (checks_off),
    .valid (sd_ack_valid), .ready (sd_ack_ready), .payload (1'b0), .failures (channel_failures[5]));

  // watchdog
  always @(negedge core_clk) begin
    if (!finished && edges > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, edges));
      finish_run();
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-Lite host

  // Step to the negedge before the next cfg_clk edge.
  task automatic cfg_edge();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 8) begin
        fail("cfg_clk_phase marks no cfg_clk edge");
        return;
      end
    end while (cfg_clk_phase !== 1'b1);
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data);
    bit address_done;
    bit data_done;
    bit address_go;
    bit data_go;
    int slots;
    cfg_edge();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    slots = 0;
    while (!(address_done && data_done)) begin
      address_go = csr_awvalid && csr_awready === 1'b1;
      data_go = csr_wvalid && csr_wready === 1'b1;
      cfg_edge();
      if (address_go) begin
        address_done = 1'b1;
        csr_awvalid = 1'b0;
      end
      if (data_go) begin
        data_done = 1'b1;
        csr_wvalid = 1'b0;
      end
      slots++;
      if (slots > 32) begin
        fail($sformatf("write to %03h was not accepted", address));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        return;
      end
    end

    // take the write response
    slots = 0;
    while (csr_bvalid !== 1'b1) begin
      cfg_edge();
      slots++;
      if (slots > 32) begin
        fail($sformatf("write to %03h got no response", address));
        return;
      end
    end
    if (csr_bresp !== 2'd0) begin
      fail($sformatf("write to %03h answered bresp %0d", address, csr_bresp));
    end
    cfg_edge();
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data);
    int slots;
    cfg_edge();
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    slots = 0;
    while (csr_arready !== 1'b1) begin
      cfg_edge();
      slots++;
      if (slots > 32) begin
        fail($sformatf("read of %03h was not accepted", address));
        csr_arvalid = 1'b0;
        return;
      end
    end
    cfg_edge();
    csr_arvalid = 1'b0;

    // take the read data
    slots = 0;
    while (csr_rvalid !== 1'b1) begin
      cfg_edge();
      slots++;
      if (slots > 32) begin
        fail($sformatf("read of %03h got no data", address));
        return;
      end
    end
    data = csr_rdata;
    if (csr_rresp !== 2'd0) begin
      fail($sformatf("read of %03h answered rresp %0d", address, csr_rresp));
    end
    cfg_edge();
    csr_rready = 1'b0;
  endtask

  task automatic program_context(bit [6:0] ctx);
    bit [47:0] base;
    bit [31:0] status;
    base = model.table_at(ctx, 48'd0, 1);
    csr_write(REG_CTX_INDEX, {25'd0, ctx});
    csr_write(REG_CTX_BASE_LO, {base[31:16], 16'd0});
    csr_write(REG_CTX_BASE_HI, {16'd0, base[47:32]});
    csr_write(REG_CTX_CMD, 32'd1);
    for (int i = 0; i < 50; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[0]) begin
        model.set_context(ctx, base[47:16]);
        $display("[%0d] context %0d at table %012h", edges, ctx, base);
        return;
      end
    end
    fail($sformatf("context %0d write command stays busy", ctx));
  endtask

  task automatic power_on();
    bit [31:0] id;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    req_valid = '0;
    rsp_ready = '1;
    for (int p = 0; p < 4; p++) begin
      req_data[p] = '0;
    end
    sd_cmd_valid = 1'b0;
    sd_cmd_data = '0;
    sd_ack_ready = 1'b1;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    wait_edges(32);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // wait for the readies
    for (int i = 0; i < 40 && !(req_ready === 4'hf && sd_cmd_ready === 1'b1); i++) begin
      @(negedge core_clk);
    end
    if (req_ready !== 4'hf || sd_cmd_ready !== 1'b1) begin
      fail($sformatf("readies low after reset: req_ready %b sd_cmd_ready %b", req_ready, sd_cmd_ready));
    end

    // check the bank count
    csr_read(REG_ID, id);
    if (id[31:16] != 16'h4154 || id[15:8] != 8'(BANKS)) begin
      fail($sformatf("ID reads %08h, expected 4154%02h00", id, BANKS));
    end
    $display("[%0d] out of reset, ID %08h", edges, id);
  endtask

  // lookups

  bit [7:0] next_tag;

  // Send one request and check its single response, its walk reads and, for a hit, its latency.
  task automatic lookup(int port, bit [6:0] ctx, bit [47:0] va, bit expect_walk, string label,
                        bit check_old = 1'b0, outcome_t old = '{default: '0});
    outcome_t expected;
    bit [47:0] leaf;
    int leaf_before;
    int reads_before;
    int responses_before;
    int waited;
    longint accepted;
    response_t response;
    int latency;
    bit [7:0] tag;

    expected = model.translate(1'b0, ctx, va);
    leaf = model.leaf_address(ctx, va, 1'b0);
    leaf_before = reads_of(leaf);
    reads_before = read_total;
    responses_before = response_count;
    tag = next_tag;
    next_tag++;

    // present the request
    @(negedge core_clk);
    accepted_edge[port] = 0;
    req_valid[port] = 1'b1;
    req_data[port] = {1'b0, tag, ctx, va};
    waited = 0;
    while (accepted_edge[port] == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s: port %0d took no request", label, port));
        req_valid[port] = 1'b0;
        return;
      end
    end
    accepted = accepted_edge[port];
    req_valid[port] = 1'b0;
    req_data[port] = '0;

    // wait for its response
    waited = 0;
    while (responses[port].size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s: no response on port %0d", label, port));
        return;
      end
    end
    response = responses[port].pop_front();
    latency = int'(response.taken - 1 - accepted);

    // check the answer
    if (response.word[55:48] != tag) begin
      fail($sformatf("%s: response tag %02h, expected %02h", label, response.word[55:48], tag));
    end
    if (response.word[57:56] != expected.status || response.word[47:40] != expected.peer
        || response.word[39:0] != expected.pa) begin
      if (check_old && response.word[57:56] == old.status && response.word[47:40] == old.peer
          && response.word[39:0] == old.pa) begin
        fail($sformatf("%s: answered with the translation that was shot down (%s)", label,
                       outcome_text(old.status, old.peer, old.pa)));
      end else begin
        fail($sformatf("%s: got %s, expected %s", label,
                       outcome_text(response.word[57:56], response.word[47:40], response.word[39:0]),
                       outcome_text(expected.status, expected.peer, expected.pa)));
      end
    end

    // check the walk
    if (expect_walk) begin
      if (reads_of(leaf) != leaf_before + 1) begin
        fail($sformatf("%s: leaf %012h read %0d times, expected once", label, leaf, reads_of(leaf) - leaf_before));
      end
    end else begin
      if (read_total != reads_before) begin
        fail($sformatf("%s: expected a hit, but the walk master made %0d reads", label, read_total - reads_before));
      end
      if (latency != HIT_LATENCY) begin
        fail($sformatf("%s: hit answered after %0d cycles, expected %0d", label, latency, HIT_LATENCY));
      end
    end

    // check that nothing else answers
    wait_edges(QUIET_EDGES);
    if (response_count != responses_before + 1) begin
      fail($sformatf("%s: %0d responses to one request", label, response_count - responses_before));
    end
    for (int p = 0; p < 4; p++) begin
      responses[p].delete();
    end
    $display("[%0d] %s: port %0d ctx %0d va %012h %s, %s after %0d cycles, %0d reads", edges, label, port, ctx, va,
             expect_walk ? "walk" : "hit", outcome_text(response.word[57:56], response.word[47:40], response.word[39:0]),
             latency, read_total - reads_before);
  endtask

  task automatic shootdown(bit [1:0] kind, bit [6:0] ctx, bit [47:0] va, string label);
    int commands_before;
    int acks_before;
    int waited;
    longint sent;
    commands_before = commands_taken;
    acks_before = acks_taken;
    @(negedge core_clk);
    sent = edges;
    sd_cmd_valid = 1'b1;
    sd_cmd_data = {kind, ctx, 7'd0, va[47:16], 16'd0};
    waited = 0;
    while (commands_taken == commands_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: command not taken", label));
        sd_cmd_valid = 1'b0;
        return;
      end
    end
    sd_cmd_valid = 1'b0;
    sd_cmd_data = '0;

    // wait for exactly one acknowledge
    waited = 0;
    while (acks_taken == acks_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: no acknowledge", label));
        return;
      end
    end
    wait_edges(QUIET_EDGES);
    if (acks_taken != acks_before + 1) begin
      fail($sformatf("%s: %0d acknowledges for one command", label, acks_taken - acks_before));
    end
    $display("[%0d] %s: acknowledged %0d cycles after it was sent", edges, label, int'(edges - QUIET_EDGES - sent));
  endtask

  // pages

  // Place a page by bank and set, with VA[28:24] free to vary its tag.
  function automatic bit [47:0] page(bit [47:29] region, bit [28:24] upper, int set, int bank, bit [15:0] offset);
    bit [47:0] va;
    va = {region, upper, 7'(set), 1'b0, offset};
    va[16] = 1'(bank) ^ va[25];
    if (model.bank_of(va) != bank || model.set_of(va) != set) begin
      fail($sformatf("page %012h is in bank %0d set %0d, not bank %0d set %0d", va, model.bank_of(va),
                     model.set_of(va), bank, set));
    end
    return va;
  endfunction

  // stale way after a page shootdown
  task automatic test_g1();
    bit [6:0] ctx;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] target;
    outcome_t old;
    ctx = 7'd5;
    first = page(19'h06201, 5'b00000, 5, 0, 16'h1230);
    second = page(19'h06201, 5'b00010, 5, 0, 16'h4560);
    target = page(19'h06201, 5'b00100, 5, 0, 16'h7890);
    program_context(ctx);
    model.map_small(ctx, first, 8'h21, 24'h10_0a00, 1'b1);
    model.map_small(ctx, second, 8'h22, 24'h10_0b00, 1'b1);
    model.map_small(ctx, target, 8'h23, 24'h10_0c00, 1'b0);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // fill ways 0 to 2 of bank 0 set 5
    lookup(0, ctx, first, 1'b1, "fill way 0");
    lookup(0, ctx, second, 1'b1, "fill way 1");
    lookup(0, ctx, target, 1'b1, "fill way 2 with P");
    lookup(1, ctx, target, 1'b0, "P hits before the shootdown");

    // free way 1 below P
    shootdown(KIND_PAGE, ctx, second, "page shootdown of way 1");
    lookup(2, ctx, first, 1'b0, "way 0 survives");
    lookup(3, ctx, target, 1'b0, "P survives");

    // shoot P down and remap it
    old = model.translate(1'b0, ctx, target);
    shootdown(KIND_PAGE, ctx, target, "page shootdown of P");
    model.map_small(ctx, target, 8'h24, 24'h20_0d00, 1'b1);

    // The refill takes way 1, the lowest invalid way, so the stale copy in way 2 stays in the SRAM.
    lookup(1, ctx, target, 1'b1, "P walks to its new frame", 1'b1, old);
    lookup(2, ctx, target, 1'b0, "P hits its new frame", 1'b1, old);
    lookup(3, ctx, first, 1'b0, "way 0 still hits");
    lookup(0, ctx, second, 1'b1, "shot page walks again");
    lookup(0, ctx, target, 1'b0, "P hits once more", 1'b1, old);
  endtask

  // context shootdown within one half
  task automatic test_g2();
    bit [6:0] shot;
    bit [6:0] kept;
    bit [47:0] first;
    bit [47:0] third;
    outcome_t old_first;
    outcome_t old_third;
    shot = 7'd5;
    kept = 7'd9;
    first = page(19'h06201, 5'b00000, 12, 1, 16'h0abc);
    third = page(19'h06201, 5'b01000, 12, 1, 16'h0def);
    program_context(shot);
    program_context(kept);
    model.map_small(shot, first, 8'h31, 24'h30_0100, 1'b1);
    model.map_small(kept, first, 8'h32, 24'h30_0200, 1'b1);
    model.map_small(shot, third, 8'h33, 24'h30_0300, 1'b1);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // Fill way 1 with the same VA in the other context, so only the context tells the ways apart.
    lookup(0, shot, first, 1'b1, "fill way 0, shot context");
    lookup(0, kept, first, 1'b1, "fill way 1, kept context");
    lookup(0, shot, third, 1'b1, "fill way 2, shot context");
    lookup(1, shot, first, 1'b0, "way 0 hits");
    lookup(2, kept, first, 1'b0, "way 1 hits");
    lookup(3, shot, third, 1'b0, "way 2 hits");

    // shoot the context down and remap its pages
    old_first = model.translate(1'b0, shot, first);
    old_third = model.translate(1'b0, shot, third);
    shootdown(KIND_CONTEXT, shot, 48'd0, "context shootdown");
    model.map_small(shot, first, 8'h34, 24'h30_0400, 1'b1);
    model.map_small(shot, third, 8'h35, 24'h30_0500, 1'b1);

    // check each way
    lookup(1, kept, first, 1'b0, "kept context still hits");
    lookup(2, shot, first, 1'b1, "way 0 walks again", 1'b1, old_first);
    lookup(3, shot, third, 1'b1, "way 2 walks again", 1'b1, old_third);
    lookup(0, kept, first, 1'b0, "kept context hits after the refills");
    lookup(1, shot, first, 1'b0, "way 0 hits its new frame", 1'b1, old_first);
    lookup(2, shot, third, 1'b0, "way 2 hits its new frame", 1'b1, old_third);
  endtask

  // tag bit VA[41] in way 7
  task automatic test_way7_tag();
    bit [6:0] ctx;
    bit [47:0] fill[7];
    bit [47:0] high;
    bit [47:0] low;
    ctx = 7'd6;
    for (int way = 0; way < 7; way++) begin
      fill[way] = page(19'h06201, 5'(way), 9, 0, 16'h0100);
    end
    high = page(19'h07201, 5'd7, 9, 0, 16'h0200);
    low = page(19'h06201, 5'd7, 9, 0, 16'h0200);
    program_context(ctx);
    for (int way = 0; way < 7; way++) begin
      model.map_small(ctx, fill[way], 8'h40 + 8'(way), 24'h50_0000 + 24'(way), 1'b1);
    end
    model.map_small(ctx, high, 8'h47, 24'h51_0700, 1'b1);
    model.map_small(ctx, low, 8'h48, 24'h52_0800, 1'b0);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // fill ways 0 to 7 of bank 0 set 9
    for (int way = 0; way < 7; way++) begin
      lookup(way % 4, ctx, fill[way], 1'b1, $sformatf("fill way %0d", way));
    end
    lookup(3, ctx, high, 1'b1, "fill way 7 with VA[41] set");

    // The two pages differ only in VA[41], so each must keep its own way.
    lookup(1, ctx, high, 1'b0, "VA[41] set hits way 7");
    lookup(2, ctx, low, 1'b1, "VA[41] clear walks");
    lookup(0, ctx, high, 1'b0, "VA[41] set still hits");
    lookup(3, ctx, low, 1'b0, "VA[41] clear hits its own way");
  endtask

  // page shootdown on VA[33]
  task automatic test_shootdown_va33();
    bit [6:0] ctx;
    bit [47:0] shot;
    bit [47:0] kept;
    outcome_t old;
    ctx = 7'd7;
    shot = page(19'h06211, 5'd3, 21, 0, 16'h0440);
    kept = page(19'h06201, 5'd3, 21, 0, 16'h0880);
    program_context(ctx);
    model.map_small(ctx, shot, 8'h61, 24'h60_0100, 1'b1);
    model.map_small(ctx, kept, 8'h62, 24'h60_0200, 1'b1);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // fill two ways of bank 0 set 21 with pages that differ only in VA[33]
    lookup(0, ctx, shot, 1'b1, "fill VA[33] set");
    lookup(1, ctx, kept, 1'b1, "fill VA[33] clear");
    lookup(2, ctx, shot, 1'b0, "VA[33] set hits");
    lookup(3, ctx, kept, 1'b0, "VA[33] clear hits");

    // remap the page with VA[33] set and shoot it down
    old = model.translate(1'b0, ctx, shot);
    model.map_small(ctx, shot, 8'h63, 24'h60_0300, 1'b1);
    shootdown(KIND_PAGE, ctx, shot, "page shootdown of VA[33] set");
    lookup(0, ctx, shot, 1'b1, "VA[33] set walks to its new frame", 1'b1, old);
    lookup(1, ctx, kept, 1'b0, "VA[33] clear survives");
    lookup(2, ctx, shot, 1'b0, "VA[33] set hits its new frame", 1'b1, old);
  endtask

  // pseudo-LRU after a refill into a freed way
  task automatic test_refill_lru();
    bit [6:0] ctx;
    bit [47:0] fill[8];
    bit [47:0] first;
    bit [47:0] second;
    ctx = 7'd8;
    for (int way = 0; way < 8; way++) begin
      fill[way] = page(19'h06201, 5'(way), 118, 1, 16'h0010);
    end
    first = page(19'h06201, 5'd8, 118, 1, 16'h0020);
    second = page(19'h06201, 5'd9, 118, 1, 16'h0030);
    program_context(ctx);
    for (int way = 0; way < 8; way++) begin
      model.map_small(ctx, fill[way], 8'h70 + 8'(way), 24'h70_0000 + 24'(way), 1'b1);
    end
    model.map_small(ctx, first, 8'h78, 24'h70_0800, 1'b1);
    model.map_small(ctx, second, 8'h79, 24'h70_0900, 1'b1);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // Fill ways 0 to 7 of bank 1 set 118 in order and nothing else, so every tree node points towards way 0.
    for (int way = 0; way < 8; way++) begin
      lookup(way % 4, ctx, fill[way], 1'b1, $sformatf("fill way %0d", way));
    end

    // The refill of way 0 turns the tree towards way 4, so the next refill must evict way 4 and keep way 0.
    shootdown(KIND_PAGE, ctx, fill[0], "page shootdown of way 0");
    lookup(1, ctx, first, 1'b1, "refill way 0");
    lookup(2, ctx, second, 1'b1, "refill evicts way 4");
    lookup(3, ctx, first, 1'b0, "refilled way 0 still hits");
    lookup(0, ctx, fill[5], 1'b0, "way 5 still hits");
    lookup(1, ctx, fill[4], 1'b1, "evicted way 4 walks");
  endtask

  // walk-cache pointers after a shootdown
  task automatic test_walk_cache();
    bit [6:0] ctx;
    bit [47:0] pages[4];
    bit [47:0] pointer_address;
    outcome_t old[4];
    ctx = 7'd12;

    // Give the four regions VA[36:29] equal to {VA[47:42], 2'b11}, so that their level-2 pointers and the shared
    // level-1 pointer fall in one walk-cache set and fill all of its ways.
    for (int i = 0; i < 4; i++) begin
      pages[i] = page({6'h03, 5'(i + 1), 6'h03, 2'b11}, 5'(i), 30 + i, i % 2, 16'h0c00);
    end
    program_context(ctx);
    for (int i = 0; i < 4; i++) begin
      model.map_small(ctx, pages[i], 8'h80 + 8'(i), 24'h80_0000 + 24'(i), 1'b1);
    end
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;

    // fill the walk cache
    for (int i = 0; i < 4; i++) begin
      lookup(i, ctx, pages[i], 1'b1, $sformatf("walk region %0d", i));
    end

    // shoot the context down and move each region to a new level-3 table
    for (int i = 0; i < 4; i++) begin
      old[i] = model.translate(1'b0, ctx, pages[i]);
    end
    shootdown(KIND_CONTEXT, ctx, 48'd0, "context shootdown");
    for (int i = 0; i < 4; i++) begin
      pointer_address = model.descriptor_address(2, model.table_at(ctx, pages[i], 2), pages[i]);
      model.write_word(pointer_address, model.pointer(model.new_table()));
      model.map_small(ctx, pages[i], 8'h90 + 8'(i), 24'h90_0000 + 24'(i), 1'b1);
    end

    // every walk must read the new pointers
    for (int i = 0; i < 4; i++) begin
      lookup(3 - i, ctx, pages[i], 1'b1, $sformatf("region %0d walks its new table", i), 1'b1, old[i]);
    end
    for (int i = 0; i < 4; i++) begin
      lookup(i, ctx, pages[i], 1'b0, $sformatf("region %0d hits its new frame", i), 1'b1, old[i]);
    end
  endtask

  // Offer a request with a new tag after each transfer, and drop valid only once total are taken.
  task automatic send_until(int port, bit [6:0] ctx, bit [47:0] va, bit [7:0] first_tag, int total, int limit_edges);
    int waited;
    waited = 0;
    while (accepted_on[port] < total && waited < limit_edges) begin
      req_valid[port] = 1'b1;
      req_data[port] = {1'b0, first_tag + 8'(accepted_on[port]), ctx, va};
      @(negedge core_clk);
      waited++;
    end
    if (accepted_on[port] >= total) begin
      req_valid[port] = 1'b0;
      req_data[port] = '0;
    end
  endtask

  // response slots of one port
  task automatic fill_slots(int port, bit [6:0] ctx, bit [47:0] va, string label);
    localparam int SLOTS = 16;
    localparam int TOTAL = 20;
    outcome_t expected;
    bit [7:0] first_tag;
    bit [7:0] tag;
    int seen[bit [7:0]];
    int waited;
    expected = model.translate(1'b0, ctx, va);
    first_tag = next_tag;

    // hold the responses back and offer more requests than slots
    @(negedge core_clk);
    rsp_ready[port] = 1'b0;
    accepted_on[port] = 0;
    responses[port].delete();
    send_until(port, ctx, va, first_tag, TOTAL, 80);
    if (accepted_on[port] != SLOTS) begin
      fail($sformatf("%s: port %0d took %0d requests with its responses held, expected %0d", label, port,
                     accepted_on[port], SLOTS));
    end
    $display("[%0d] %s: port %0d took %0d requests with its responses held", edges, label, port, accepted_on[port]);

    // release the responses and send the rest
    rsp_ready[port] = 1'b1;
    send_until(port, ctx, va, first_tag, TOTAL, 200);
    if (accepted_on[port] != TOTAL) begin
      fail($sformatf("%s: port %0d took %0d of %0d requests after its responses were released", label, port,
                     accepted_on[port], TOTAL));
    end
    req_valid[port] = 1'b0;
    req_data[port] = '0;
    next_tag = first_tag + 8'(accepted_on[port]);
    waited = 0;
    while (responses[port].size() < accepted_on[port] && waited < 500) begin
      @(negedge core_clk);
      waited++;
    end
    wait_edges(QUIET_EDGES);

    // check every answer by its tag
    if (responses[port].size() != accepted_on[port]) begin
      fail($sformatf("%s: %0d responses to %0d requests", label, responses[port].size(), accepted_on[port]));
    end
    foreach (responses[port][i]) begin
      tag = responses[port][i].word[55:48];
      if (tag - first_tag >= 8'(accepted_on[port])) begin
        fail($sformatf("%s: response with tag %02h that was never sent", label, tag));
      end
      seen[tag] = seen.exists(tag) ? seen[tag] + 1 : 1;
      if (responses[port][i].word[57:56] != expected.status || responses[port][i].word[47:40] != expected.peer
          || responses[port][i].word[39:0] != expected.pa) begin
        fail($sformatf("%s: tag %02h got %s, expected %s", label, tag,
                       outcome_text(responses[port][i].word[57:56], responses[port][i].word[47:40],
                                    responses[port][i].word[39:0]),
                       outcome_text(expected.status, expected.peer, expected.pa)));
      end
    end
    foreach (seen[t]) begin
      if (seen[t] != 1) begin
        fail($sformatf("%s: tag %02h answered %0d times", label, t, seen[t]));
      end
    end
    $display("[%0d] %s: %0d requests, %0d responses, %0d tags", edges, label, accepted_on[port],
             responses[port].size(), seen.size());
    responses[port].delete();
  endtask

  // sixteen response slots a port
  task automatic test_slots();
    bit [6:0] ctx;
    bit [47:0] va;
    ctx = 7'd3;
    va = page(19'h06201, 5'd1, 50, 1, 16'h2220);
    program_context(ctx);
    model.map_small(ctx, va, 8'ha1, 24'ha0_0100, 1'b1);
    csr_write(REG_CTRL, 32'd1);
    model.walk_enable = 1'b1;
    lookup(0, ctx, va, 1'b1, "fill the page");

    // hits wait in the slots while the response is held
    for (int port = 0; port < 4; port++) begin
      fill_slots(port, ctx, va, $sformatf("port %0d slots", port));
    end
  endtask

  function automatic void finish_run();
    int channel_total;
    finished = 1'b1;
    channel_total = 0;
    foreach (channel_failures[i]) begin
      channel_total += channel_failures[i];
    end
    if (channel_total > 0 && errors == 0) begin
      fail($sformatf("%0d handshake failures", channel_total));
    end
    if (response_count != accepted_count) begin
      fail($sformatf("%0d requests accepted, %0d responses", accepted_count, response_count));
    end
    if (acks_taken != commands_taken) begin
      fail($sformatf("%0d shootdowns taken, %0d acknowledged", commands_taken, acks_taken));
    end
    if (open_reads.size() > 0 || read_presenting) begin
      fail($sformatf("%0d walk reads unanswered", open_reads.size() + int'(read_presenting)));
    end
    $display("%s: %0d requests, %0d walk reads, %0d shootdowns in %0d cycles", test_name, accepted_count,
             read_total, acks_taken, edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    edges = 0;
    errors = 0;
    finished = 1'b0;
    next_tag = 8'h40;
    test_name = "g1";
    void'($value$plusargs("test=%s", test_name));
    model = new(BANKS);
    power_on();
    case (test_name)
      "g1": test_g1();
      "g2": test_g2();
      "way7_tag": test_way7_tag();
      "shootdown_va33": test_shootdown_va33();
      "refill_lru": test_refill_lru();
      "walk_cache": test_walk_cache();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(QUIET_EDGES);
    finish_run();
  end

endmodule
