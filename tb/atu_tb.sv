// Woodchuck-ATU testbench

`timescale 1ns/1ps

module atu_tb;
  import atu_model_pkg::*;

  // clock and resets
  real period_ns;
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  longint cycle;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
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

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTX_INDEX = 12'h010;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h014;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h018;
  localparam logic [11:0] REG_CTX_CMD = 12'h01C;
  localparam logic [11:0] REG_CTX_VALID0 = 12'h020;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h040;
  localparam logic [11:0] REG_FAULT_VA_LO = 12'h044;
  localparam logic [11:0] REG_FAULT_VA_HI = 12'h048;

  // run state
  atu_model model;
  atu_model saved_model;
  string test_name;
  int banks;
  int errors;
  string first_failure;
  bit [63:0] random_state;
  longint watchdog_cycles;
  bit finished;
  bit trace;

  // Use a private generator so that both simulators draw the same sequence.
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_failure = message;
      $display("BENCH FAIL %s", message);
    end
    $display("[%0d] MISMATCH %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic string outcome_text(logic [1:0] status, logic [7:0] peer, logic [39:0] pa);
    return $sformatf("status %0d peer %02h pa %010h", status, peer, pa);
  endfunction

  // requests and the scoreboard
  typedef struct {
    bit [63:0] word;
    bit use_model;
    bit strict_new;
    int options;
    outcome_t option_a;
    outcome_t option_b;
    bit measure;
    longint deadline;
  } request_t;

  typedef struct {
    request_t request;
    longint accepted;
  } outstanding_t;

  request_t request_queue[4][$];
  outstanding_t outstanding[4][$];
  bit tag_busy[4][256];
  bit [7:0] next_tag[4];
  request_t current[4];
  bit presenting[4];
  bit request_transfer[4];
  bit response_transfer[4];
  logic [57:0] response_word[4];
  longint valid_since[4];
  bit was_valid[4];
  int ready_percent[4];
  bit port_enable[4];

  bit stream_enable[4];
  bit [47:0] stream_pages[4][$];
  bit [6:0] stream_ctx[4];
  bit stream_fixed;
  bit stream_measure;
  int stream_percent;
  int stream_write_percent;

  longint accepted_count[4];
  longint answered_count[4];
  longint responses_total;
  int latency_max;
  int latency_count;

  function automatic request_t make_request(bit write, bit [6:0] ctx, bit [47:0] va);
    request_t request;
    request.word = {write, 8'd0, ctx, va};
    request.use_model = 1'b1;
    request.strict_new = 1'b0;
    request.options = 0;
    request.measure = 1'b0;
    request.deadline = 0;
    return request;
  endfunction

  function automatic outcome_t make_outcome(logic [1:0] status, logic [7:0] peer, logic [39:0] pa);
    outcome_t result;
    result.status = status;
    result.peer = peer;
    result.pa = pa;
    result.level = 0;
    result.large_page = 1'b0;
    return result;
  endfunction

  function automatic void send(int port, bit write, bit [6:0] ctx, bit [47:0] va);
    request_queue[port].push_back(make_request(write, ctx, va));
  endfunction

  // Expect exactly one of the given answers, whatever the model says.
  function automatic void send_fixed(int port, bit write, bit [6:0] ctx, bit [47:0] va,
                                     outcome_t first, outcome_t second, int options);
    request_t request;
    request = make_request(write, ctx, va);
    request.use_model = 1'b0;
    request.options = options;
    request.option_a = first;
    request.option_b = second;
    request_queue[port].push_back(request);
  endfunction

  function automatic request_t stream_request(int port);
    request_t request;
    bit [47:0] va;
    bit write;
    va = stream_pages[port][random_range(0, stream_pages[port].size() - 1)];
    // Bit 0 of a stream page marks a 512 MB page, whose offset reaches every bank.
    if (va[0]) begin
      va[28:16] = 13'(random32());
    end
    va[15:0] = 16'(random32());
    write = chance(stream_write_percent);
    request = make_request(write, stream_ctx[port], va);
    request.measure = stream_measure;
    if (stream_fixed) begin
      request.use_model = 1'b0;
      request.options = 1;
      request.option_a = saved_model.translate(write, stream_ctx[port], va);
    end
    return request;
  endfunction

  function automatic bit [7:0] free_tag(int port);
    for (int i = 0; i < 256; i++) begin
      next_tag[port] = next_tag[port] + 8'd1;
      if (!tag_busy[port][next_tag[port]]) begin
        return next_tag[port];
      end
    end
    fail($sformatf("port %0d has no free tag", port));
    return 8'd0;
  endfunction

  function automatic void accept(int port);
    outstanding_t entry;
    entry.request = current[port];
    entry.accepted = cycle;
    outstanding[port].push_back(entry);
    accepted_count[port]++;
  endfunction

  function automatic bit outcome_match(outcome_t expected, logic [1:0] status, logic [7:0] peer, logic [39:0] pa);
    return expected.status == status && expected.peer == peer && expected.pa == pa;
  endfunction

  function automatic void complete(int port, logic [57:0] word);
    int found;
    outstanding_t entry;
    bit [63:0] request_word;
    outcome_t expected;
    bit ok;
    int latency;
    found = -1;
    foreach (outstanding[port][i]) begin
      if (found < 0 && outstanding[port][i].request.word[62:55] == word[55:48]) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d answered tag %02h that is not outstanding (%s)", port, word[55:48],
                     outcome_text(word[57:56], word[47:40], word[39:0])));
      return;
    end
    entry = outstanding[port][found];
    outstanding[port].delete(found);
    tag_busy[port][word[55:48]] = 1'b0;
    answered_count[port]++;
    responses_total++;
    request_word = entry.request.word;
    if (entry.request.strict_new) begin
      expected = model.translate(request_word[63], request_word[54:48], request_word[47:0]);
      ok = outcome_match(expected, word[57:56], word[47:40], word[39:0]);
    end else if (entry.request.use_model) begin
      ok = model.allowed(request_word[63], request_word[54:48], request_word[47:0], entry.accepted,
                         word[57:56], word[47:40], word[39:0]);
      expected = model.translate(request_word[63], request_word[54:48], request_word[47:0]);
    end else begin
      expected = entry.request.option_a;
      ok = outcome_match(entry.request.option_a, word[57:56], word[47:40], word[39:0]);
      if (entry.request.options > 1) begin
        ok = ok || outcome_match(entry.request.option_b, word[57:56], word[47:40], word[39:0]);
      end
    end
    if (!ok) begin
      foreach (model.remaps[i]) begin
        if (model.same_page(model.remaps[i], request_word[54:48], request_word[47:0])) begin
          $display("  old leaf %016h of page %012h, shot down at %0d", model.remaps[i].old_descriptor,
                   model.remaps[i].va, model.remaps[i].shot_down);
        end
      end
      fail($sformatf("port %0d tag %02h %s ctx %0d va %012h accepted at %0d: got %s, expected %s",
                     port, word[55:48], request_word[63] ? "write" : "read", request_word[54:48],
                     request_word[47:0], entry.accepted, outcome_text(word[57:56], word[47:40], word[39:0]),
                     outcome_text(expected.status, expected.peer, expected.pa)));
    end
    if (entry.request.deadline != 0 && cycle > entry.request.deadline) begin
      fail($sformatf("port %0d tag %02h va %012h answered at %0d, after its bound %0d",
                     port, word[55:48], request_word[47:0], cycle, entry.request.deadline));
    end
    if (entry.request.measure) begin
      latency = int'(valid_since[port] - entry.accepted);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
  endfunction

  // Drop what a core reset abandons.
  function automatic void abandon_requests();
    for (int p = 0; p < 4; p++) begin
      foreach (outstanding[p][i]) begin
        tag_busy[p][outstanding[p][i].request.word[62:55]] = 1'b0;
      end
      outstanding[p].delete();
      request_transfer[p] = 1'b0;
      response_transfer[p] = 1'b0;
    end
  endfunction

  // Replace the request on the pins while its port is in reset.
  function automatic void withdraw(int port);
    if (presenting[port]) begin
      tag_busy[port][current[port].word[62:55]] = 1'b0;
      presenting[port] = 1'b0;
    end
  endfunction

  // port drivers
  always @(negedge core_clk) begin
    model.now = cycle;
    for (int p = 0; p < 4; p++) begin
      // Take no transfer while the reset pin is low, because from a random
      // start the outputs are only cleared some edges after it falls.
      if (request_transfer[p] && core_rst_n === 1'b1) begin
        accept(p);
        presenting[p] = 1'b0;
      end
      if (response_transfer[p] && core_rst_n === 1'b1) begin
        complete(p, response_word[p]);
      end
      if (rsp_valid[p] === 1'b1 && (!was_valid[p] || response_transfer[p])) begin
        valid_since[p] = cycle;
      end
      was_valid[p] = rsp_valid[p] === 1'b1;

      // present the next request
      if (!presenting[p] && port_enable[p]) begin
        if (request_queue[p].size() > 0) begin
          current[p] = request_queue[p].pop_front();
          presenting[p] = 1'b1;
        end else if (stream_enable[p] && stream_pages[p].size() > 0 && chance(stream_percent)) begin
          current[p] = stream_request(p);
          presenting[p] = 1'b1;
        end
        if (presenting[p]) begin
          current[p].word[62:55] = free_tag(p);
          tag_busy[p][current[p].word[62:55]] = 1'b1;
        end
      end
      req_valid[p] = presenting[p];
      req_data[p] = presenting[p] ? current[p].word : {32'(random32()), 32'(random32())};
      rsp_ready[p] = chance(ready_percent[p]);

      request_transfer[p] = presenting[p] && req_ready[p] === 1'b1;
      response_transfer[p] = rsp_valid[p] === 1'b1 && rsp_ready[p];
      response_word[p] = rsp_data[p];
    end
  end

  // walk master memory
  typedef struct {
    bit [2:0] id;
    bit [47:0] address;
    bit [127:0] data;
    bit [1:0] resp;
    longint due;
  } read_t;

  typedef struct {
    longint taken;
    bit [47:0] address;
  } read_log_t;

  read_t open_reads[$];
  bit id_busy[8];
  read_log_t read_log[$];
  int read_count[bit [47:0]];
  bit ar_transfer;
  logic [2:0] ar_id;
  logic [47:0] ar_address;
  logic [19:0] ar_fields;
  bit r_transfer;
  read_t r_current;
  bit r_presenting;
  int latency_low;
  int latency_high;
  int arready_percent;
  int rvalid_percent;
  bit hold_enable;
  bit [47:0] hold_address;
  bit hold_seen;

  function automatic int reads_of(bit [47:0] address);
    if (read_count.exists(address)) begin
      return read_count[address];
    end
    return 0;
  endfunction

  function automatic void memory_reset();
    open_reads.delete();
    for (int i = 0; i < 8; i++) begin
      id_busy[i] = 1'b0;
    end
    ar_transfer = 1'b0;
    r_transfer = 1'b0;
    r_presenting = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    read_t read;
    int pick;
    if (core_rst_n !== 1'b1) begin
      memory_reset();
      wm_arready = 1'b0;
      wm_rvalid = 1'b0;
    end else begin
      if (ar_transfer) begin
        read.id = ar_id;
        read.address = ar_address;
        if (ar_fields != {8'd0, 3'd3, 2'd1, 4'b0010, 3'b000} || ar_address[2:0] != 3'd0) begin
          fail($sformatf("walk read at %012h id %0d is malformed: len, size, burst, cache, prot %h",
                         ar_address, ar_id, ar_fields));
        end
        if (id_busy[read.id]) begin
          fail($sformatf("walk read at %012h reuses id %0d while it is outstanding", ar_address, ar_id));
        end
        id_busy[read.id] = 1'b1;
        if (trace) begin
          $display("[%0d] AR id %0d address %012h", cycle, read.id, read.address);
        end
        read.data = model.read_line(read.address);
        read.resp = model.is_bus_error(read.address) ? 2'd2 : 2'd0;
        read.due = cycle + longint'(random_range(latency_low, latency_high));
        open_reads.push_back(read);
        read_log.push_back('{taken: cycle, address: read.address});
        read_count[read.address] = reads_of(read.address) + 1;
        if (hold_enable && read.address == hold_address) begin
          hold_seen = 1'b1;
        end
      end
      if (r_transfer) begin
        if (trace) begin
          $display("[%0d] R id %0d address %012h resp %0d", cycle, r_current.id, r_current.address, r_current.resp);
        end
        id_busy[r_current.id] = 1'b0;
        r_presenting = 1'b0;
      end

      // choose a due read, in any order across ids
      if (!r_presenting && chance(rvalid_percent)) begin
        pick = -1;
        for (int i = 0; i < open_reads.size(); i++) begin
          if (open_reads[i].due <= cycle && !(hold_enable && open_reads[i].address == hold_address)) begin
            if (pick < 0 || chance(40)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          r_current = open_reads[pick];
          open_reads.delete(pick);
          r_presenting = 1'b1;
        end
      end
      wm_rvalid = r_presenting;
      wm_rid = r_presenting ? r_current.id : 3'(random32());
      wm_rdata = r_presenting ? r_current.data : {4{random32()}};
      wm_rresp = r_presenting ? r_current.resp : 2'(random32());
      wm_rlast = r_presenting ? 1'b1 : 1'(random32());
      wm_arready = chance(arready_percent);
    end
    ar_transfer = core_rst_n === 1'b1 && wm_arvalid === 1'b1 && wm_arready;
    ar_id = wm_arid;
    ar_address = wm_araddr;
    ar_fields = {wm_arlen, wm_arsize, wm_arburst, wm_arcache, wm_arprot};
    r_transfer = core_rst_n === 1'b1 && r_presenting && wm_rready === 1'b1;
  end

  // shootdown driver
  bit [63:0] shootdown_queue[$];
  bit [63:0] shootdown_current;
  bit shootdown_presenting;
  bit shootdown_busy;
  bit [63:0] shootdown_active;
  bit shootdown_taken;
  bit shootdown_acked;
  longint shootdown_taken_edge;
  longint shootdown_ack_edge;
  int shootdown_acks;
  int ack_ready_percent;

  function automatic bit [63:0] shootdown_word(bit [1:0] kind, bit [6:0] ctx, bit [47:0] va);
    return {kind, ctx, 7'd0, va[47:16], 16'd0};
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      shootdown_taken = 1'b0;
      shootdown_acked = 1'b0;
    end
    if (shootdown_taken) begin
      if (shootdown_busy) begin
        fail("shootdown command taken previous_base the previous one was acknowledged");
      end
      shootdown_busy = 1'b1;
      shootdown_active = shootdown_current;
      shootdown_presenting = 1'b0;
      shootdown_taken_edge = cycle;
      if (trace) begin
        $display("[%0d] shootdown %016h taken", cycle, shootdown_current);
      end
    end
    if (shootdown_acked) begin
      if (!shootdown_busy) begin
        fail("shootdown acknowledge without a command");
      end
      model.shootdown_done(shootdown_active[63:62], shootdown_active[61:55], shootdown_active[47:16],
                           shootdown_taken_edge, cycle);

      // check that every request accepted before the command has been answered
      for (int p = 0; p < 4; p++) begin
        foreach (outstanding[p][i]) begin
          if (outstanding[p][i].accepted < shootdown_taken_edge) begin
            fail($sformatf("shootdown %016h acknowledged while port %0d tag %02h accepted at %0d is unanswered",
                           shootdown_active, p, outstanding[p][i].request.word[62:55], outstanding[p][i].accepted));
          end
        end
      end
      shootdown_busy = 1'b0;
      shootdown_acks++;
      if (trace) begin
        $display("[%0d] shootdown %016h acknowledged", cycle, shootdown_active);
      end
      shootdown_ack_edge = cycle;
    end
    if (!shootdown_presenting && shootdown_queue.size() > 0) begin
      shootdown_current = shootdown_queue.pop_front();
      shootdown_presenting = 1'b1;
    end
    sd_cmd_valid = shootdown_presenting;
    sd_cmd_data = shootdown_presenting ? shootdown_current : {random32(), random32()};
    sd_ack_ready = chance(ack_ready_percent);
    shootdown_taken = core_rst_n === 1'b1 && shootdown_presenting && sd_cmd_ready === 1'b1;
    shootdown_acked = core_rst_n === 1'b1 && sd_ack_valid === 1'b1 && sd_ack_ready;
  end

  // AXI4-Lite host

  // Step to the core negedge that follows a cfg_clk edge.
  task automatic cfg_slot();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (cfg_rst_n !== 1'b1) begin
        return;
      end
      if (waited > 40) begin
        fail("cfg_clk_phase did not mark a cfg_clk edge");
        return;
      end
    end while (cfg_clk_phase !== 1'b1);
    @(negedge core_clk);
  endtask

  bit csr_write_busy;
  bit csr_read_busy;
  bit csr_aborted;

  // Drop an access when the host is reset together with the slave.
  function automatic void csr_abort_write();
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_write_busy = 1'b0;
    csr_aborted = 1'b1;
  endfunction

  function automatic void csr_abort_read();
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    csr_read_busy = 1'b0;
    csr_aborted = 1'b1;
  endfunction

  task automatic csr_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe = 4'hf, input int order = 0);
    bit aw_done;
    bit w_done;
    bit aw_go;
    bit w_go;
    int slots;
    wait (!csr_write_busy);
    csr_write_busy = 1'b1;
    if (trace) begin
      $display("[%0d] csr write %03h %08h strobe %h", cycle, address, data, strobe);
    end
    cfg_slot();
    aw_done = 1'b0;
    w_done = 1'b0;
    slots = 0;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_bready = 1'b0;
    csr_awvalid = order != 2;
    csr_wvalid = order != 1;
    while (!(aw_done && w_done)) begin
      if (cfg_rst_n !== 1'b1) begin
        csr_abort_write();
        return;
      end
      aw_go = csr_awvalid && csr_awready === 1'b1;
      w_go = csr_wvalid && csr_wready === 1'b1;
      cfg_slot();
      slots++;
      if (aw_go) begin
        aw_done = 1'b1;
        csr_awvalid = 1'b0;
      end
      if (w_go) begin
        w_done = 1'b1;
        csr_wvalid = 1'b0;
      end
      if (order == 1 && slots == 2 && !w_done) begin
        csr_wvalid = 1'b1;
      end
      if (order == 2 && slots == 2 && !aw_done) begin
        csr_awvalid = 1'b1;
      end
      if (slots > 64) begin
        fail($sformatf("write to %03h was not accepted", address));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_write_busy = 1'b0;
        return;
      end
    end
    csr_bready = 1'b1;
    slots = 0;
    while (1) begin
      if (cfg_rst_n !== 1'b1) begin
        csr_abort_write();
        return;
      end
      if (csr_bvalid === 1'b1) begin
        if (csr_bresp !== 2'd0) begin
          fail($sformatf("write to %03h answered bresp %0d", address, csr_bresp));
        end
        cfg_slot();
        break;
      end
      cfg_slot();
      slots++;
      if (slots > 64) begin
        fail($sformatf("write to %03h got no response", address));
        break;
      end
    end
    csr_bready = 1'b0;
    csr_write_busy = 1'b0;
  endtask

  task automatic csr_read(input bit [11:0] address, output bit [31:0] data);
    int slots;
    wait (!csr_read_busy);
    csr_read_busy = 1'b1;
    cfg_slot();
    data = '0;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b0;
    slots = 0;
    while (1) begin
      if (cfg_rst_n !== 1'b1) begin
        csr_abort_read();
        return;
      end
      if (csr_arready === 1'b1) begin
        cfg_slot();
        break;
      end
      cfg_slot();
      slots++;
      if (slots > 64) begin
        fail($sformatf("read of %03h was not accepted", address));
        csr_arvalid = 1'b0;
        csr_read_busy = 1'b0;
        return;
      end
    end
    csr_arvalid = 1'b0;
    csr_araddr = 12'(random32());
    csr_rready = chance(50);
    slots = 0;
    while (1) begin
      if (cfg_rst_n !== 1'b1) begin
        csr_abort_read();
        return;
      end
      if (csr_rvalid === 1'b1 && csr_rready) begin
        data = csr_rdata;
        if (csr_rresp !== 2'd0) begin
          fail($sformatf("read of %03h answered rresp %0d", address, csr_rresp));
        end
        cfg_slot();
        break;
      end
      cfg_slot();
      csr_rready = csr_rready || chance(50);
      slots++;
      if (slots > 64) begin
        fail($sformatf("read of %03h got no data", address));
        break;
      end
    end
    csr_rready = 1'b0;
    csr_read_busy = 1'b0;
    if (trace) begin
      $display("[%0d] csr read %03h %08h", cycle, address, data);
    end
  endtask

  task automatic csr_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // Wait until no context-table command is pending.
  task automatic wait_context_idle();
    bit [31:0] data;
    for (int i = 0; i < 100; i++) begin
      csr_read(REG_STATUS, data);
      if (!data[0]) begin
        return;
      end
    end
    fail("STATUS.ctx_busy stays set");
  endtask

  task automatic write_context(bit [6:0] ctx, bit [47:16] base);
    csr_write(REG_CTX_INDEX, {25'd0, ctx});
    csr_write(REG_CTX_BASE_LO, {base[31:16], 16'd0});
    csr_write(REG_CTX_BASE_HI, {16'd0, base[47:32]});
    csr_write(REG_CTX_CMD, 32'd1);
    wait_context_idle();
  endtask

  task automatic program_context(bit [6:0] ctx);
    if (model.context_base[ctx] == '0) begin
      void'(model.table_at(ctx, 48'd0, 1));
    end
    write_context(ctx, model.context_base[ctx]);
    model.context_valid[ctx] = 1'b1;
  endtask

  task automatic set_walk_enable(bit enable);
    csr_write(REG_CTRL, {31'd0, enable});
    model.walk_enable = enable;
  endtask

  // reset tracking and checks
  int core_low_cycles;
  int core_high_cycles;
  int cfg_low_cycles;
  int cfg_high_cycles;
  int both_low_ago;
  int both_low_cycles;
  bit phase_previous;
  bit check_enable;
  int check_failures;
  int channel_failures[6];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
    end else begin
      core_low_cycles <= 0;
      core_high_cycles <= core_high_cycles + 1;
    end
    if (cfg_rst_n === 1'b0) begin
      cfg_low_cycles <= cfg_low_cycles + 1;
      cfg_high_cycles <= 0;
    end else begin
      cfg_low_cycles <= 0;
      cfg_high_cycles <= cfg_high_cycles + 1;
    end
    if (core_rst_n === 1'b0 && cfg_rst_n === 1'b0) begin
      both_low_ago <= 0;
      both_low_cycles <= both_low_cycles + 1;
    end else begin
      both_low_ago <= both_low_ago + 1;
      both_low_cycles <= 0;
    end
  end

  always @(negedge core_clk) begin
    bit core_held;
    bit cfg_held;
    if (check_enable) begin
      // no ready or valid while the logic behind it is in reset
      core_held = (core_rst_n === 1'b0 && core_low_cycles >= 4) || (core_rst_n === 1'b1 && core_high_cycles < 2);
      cfg_held = (cfg_rst_n === 1'b0 && cfg_low_cycles >= 8) || (cfg_rst_n === 1'b1 && cfg_high_cycles < 2);
      if (core_held && (req_ready !== 4'd0 || rsp_valid !== 4'd0 || sd_cmd_ready !== 1'b0 || sd_ack_valid !== 1'b0
                        || wm_arvalid !== 1'b0 || wm_rready !== 1'b0)) begin
        fail($sformatf("core port active in core reset: req_ready %b rsp_valid %b sd_cmd_ready %b sd_ack_valid %b wm_arvalid %b wm_rready %b",
                       req_ready, rsp_valid, sd_cmd_ready, sd_ack_valid, wm_arvalid, wm_rready));
      end
      if (cfg_held && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0
                       || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)) begin
        fail($sformatf("AXI4-Lite port active in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      end

      // cfg_clk keeps half rate unless both resets were low together
      if (both_low_ago > 12 && cfg_clk_phase === phase_previous) begin
        fail($sformatf("cfg_clk_phase did not alternate (core_rst_n %b cfg_rst_n %b)", core_rst_n, cfg_rst_n));
      end

      // no unknown control output
      if ($isunknown({req_ready, rsp_valid, wm_arvalid, wm_rready, sd_cmd_ready, sd_ack_valid, csr_awready,
                      csr_wready, csr_bvalid, csr_arready, csr_rvalid, cfg_clk_phase})) begin
        fail("control output is unknown");
      end
      if (wm_arvalid === 1'b1 && $isunknown({wm_arid, wm_araddr, wm_arlen, wm_arsize, wm_arburst, wm_arcache, wm_arprot})) begin
        fail("walk read address is unknown");
      end
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p] === 1'b1 && $isunknown(rsp_data[p])) begin
          fail($sformatf("port %0d response data is unknown", p));
        end
      end
      if (csr_bvalid === 1'b1 && $isunknown(csr_bresp)) begin
        fail("bresp is unknown");
      end
      if (csr_rvalid === 1'b1 && $isunknown({csr_rdata, csr_rresp})) begin
        fail("rdata or rresp is unknown");
      end
    end
    // cfg_clk_phase is 0 while both resets are low
    if (both_low_cycles >= 6 && cfg_clk_phase !== 1'b0) begin
      fail($sformatf("cfg_clk_phase is %b after %0d cycles of power-on reset", cfg_clk_phase, both_low_cycles));
    end
    phase_previous = cfg_clk_phase === 1'b1;
  end

  // handshake stability
  atu_handshake_check #(.WIDTH(58), .NAME("rq0 response")) u_check_rsp0 (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (rsp_valid[0]), .ready (rsp_ready[0]), .payload (rsp_data[0]), .failures (channel_failures[0]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq1 response")) u_check_rsp1 (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (rsp_valid[1]), .ready (rsp_ready[1]), .payload (rsp_data[1]), .failures (channel_failures[1]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq2 response")) u_check_rsp2 (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (rsp_valid[2]), .ready (rsp_ready[2]), .payload (rsp_data[2]), .failures (channel_failures[2]));
  atu_handshake_check #(.WIDTH(58), .NAME("rq3 response")) u_check_rsp3 (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (rsp_valid[3]), .ready (rsp_ready[3]), .payload (rsp_data[3]), .failures (channel_failures[3]));
  atu_handshake_check #(.WIDTH(71), .NAME("walk read address")) u_check_ar (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (wm_arvalid), .ready (wm_arready),
    .payload ({wm_arid, wm_araddr, wm_arlen, wm_arsize, wm_arburst, wm_arcache, wm_arprot}),
    .failures (channel_failures[4]));
  atu_handshake_check #(.WIDTH(1), .NAME("shootdown acknowledge")) u_check_ack (
    .clk (core_clk), .enable (1'b1), .in_reset (core_rst_n !== 1'b1 || !check_enable),
    .valid (sd_ack_valid), .ready (sd_ack_ready), .payload (1'b0), .failures (channel_failures[5]));

  int csr_channel_failures[2];

  atu_handshake_check #(.WIDTH(2), .NAME("csr write response")) u_check_b (
    .clk (core_clk), .enable (cfg_clk_phase === 1'b1), .in_reset (cfg_rst_n !== 1'b1 || !check_enable),
    .valid (csr_bvalid), .ready (csr_bready), .payload (csr_bresp), .failures (csr_channel_failures[0]));
  atu_handshake_check #(.WIDTH(34), .NAME("csr read data")) u_check_r (
    .clk (core_clk), .enable (cfg_clk_phase === 1'b1), .in_reset (cfg_rst_n !== 1'b1 || !check_enable),
    .valid (csr_rvalid), .ready (csr_rready), .payload ({csr_rdata, csr_rresp}), .failures (csr_channel_failures[1]));

  // watchdog
  always @(negedge core_clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic void finish_run();
    int channel_total;
    channel_total = 0;
    foreach (channel_failures[i]) begin
      channel_total += channel_failures[i];
    end
    foreach (csr_channel_failures[i]) begin
      channel_total += csr_channel_failures[i];
    end
    if (channel_total > 0 && errors == 0) begin
      errors = channel_total;
      first_failure = "handshake signal changed while waiting";
    end
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d responses, %0d walk reads, %0d shootdowns", test_name, cycle,
             responses_total, read_log.size(), shootdown_acks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_failure, errors);
    end
    $finish;
  endfunction

  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (presenting[p] || request_queue[p].size() > 0 || outstanding[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit = 3000);
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++) begin
          foreach (outstanding[p][i]) begin
            fail($sformatf("port %0d tag %02h ctx %0d va %012h accepted at %0d is not answered", p,
                           outstanding[p][i].request.word[62:55], outstanding[p][i].request.word[54:48],
                           outstanding[p][i].request.word[47:0], outstanding[p][i].accepted));
          end
        end
        abandon_requests();
        for (int p = 0; p < 4; p++) begin
          request_queue[p].delete();
          withdraw(p);
        end
        return;
      end
    end
  endtask

  task automatic wait_shootdowns(int limit = 3000);
    int waited;
    waited = 0;
    while (shootdown_presenting || shootdown_busy || shootdown_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("shootdown %016h not acknowledged within %0d cycles", shootdown_active, limit));
        shootdown_queue.delete();
        shootdown_presenting = 1'b0;
        shootdown_busy = 1'b0;
        return;
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < 4; p++) begin
      stream_enable[p] = 1'b0;
    end
  endtask

  task automatic start_streams(bit [6:0] ctx);
    for (int p = 0; p < 4; p++) begin
      stream_ctx[p] = ctx;
      stream_enable[p] = 1'b1;
    end
  endtask

  // page addresses

  function automatic bit [47:0] table_va(int level1, int level2, int level3);
    return {6'(level1), 13'(level2), 13'(level3), 16'd0};
  endfunction

  // Find the n-th level-3 index under one level-2 entry that hashes to a bank, one per set.
  function automatic bit [47:0] bank_va(int level1, int level2, int bank, int number);
    bit [47:0] va;
    int found;
    found = 0;
    for (int index = 0; index < 8192; index++) begin
      va = table_va(level1, level2, index);
      if (model.bank_of(va) == bank) begin
        if (found == number) begin
          return va;
        end
        found++;
      end
    end
    return va;
  endfunction

  function automatic void map_random(bit [6:0] ctx, bit [47:0] va, bit writable);
    model.map_small(ctx, va, 8'(random32()), 24'(random32()), writable);
  endfunction

  function automatic void map_random_large(bit [6:0] ctx, bit [47:0] va, bit writable);
    model.map_large(ctx, va, 8'(random32()), 11'(random32()), writable);
  endfunction

  task automatic power_on(int length = 24);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(2);
    check_enable = 1'b1;
    wait_cycles(8);
    if (req_ready !== 4'hf) begin
      fail($sformatf("request ports not ready 10 cycles after power-on reset (%b)", req_ready));
    end
  endtask

  // Set up contexts after power-on and learn BANKS from ID.
  task automatic start(int first = -1, int second = -1, int third = -1);
    int contexts[$];
    bit [31:0] id;
    if (first >= 0) contexts.push_back(first);
    if (second >= 0) contexts.push_back(second);
    if (third >= 0) contexts.push_back(third);
    power_on();
    csr_read(REG_ID, id);
    if (id[31:16] !== 16'h4154 || id[7:0] !== 8'h00 || int'(id[15:8]) != banks) begin
      fail($sformatf("ID reads %08h, expected 4154_%02h00", id, banks));
    end
    foreach (contexts[i]) begin
      program_context(7'(contexts[i]));
    end
    set_walk_enable(1'b1);
  endtask

  // Send one request alone and compare its walk reads with the model's path.
  task automatic single_walk(int port, bit write, bit [6:0] ctx, bit [47:0] va, int skip, string label);
    int mark;
    outcome_t expected;
    bit [47:0] path[$];
    int count;
    mark = read_log.size();
    expected = model.translate(write, ctx, va);
    path = model.reads;
    send(port, write, ctx, va);
    wait_idle(2000);
    wait_cycles(4);
    count = read_log.size() - mark;
    if (skip >= 0) begin
      if (count != path.size() - skip) begin
        fail($sformatf("%s: %0d walk reads, expected %0d", label, count, path.size() - skip));
        return;
      end
    end else if (count > path.size()) begin
      fail($sformatf("%s: %0d walk reads, more than the %0d of the path", label, count, path.size()));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (read_log[mark + i].address != path[path.size() - count + i]) begin
        fail($sformatf("%s: walk read %0d at %012h, expected %012h", label, i, read_log[mark + i].address,
                       path[path.size() - count + i]));
      end
    end
    $display("[%0d] %s: status %0d level %0d, %0d reads", cycle, label, expected.status, expected.level, count);
  endtask

  task automatic wait_port_idle(int port, int limit = 3000);
    int waited;
    waited = 0;
    while (presenting[port] || request_queue[port].size() > 0 || outstanding[port].size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d still has %0d requests unanswered after %0d cycles", port,
                       outstanding[port].size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_hold(int limit = 400);
    int waited;
    waited = 0;
    while (!hold_seen) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("walk read of %012h never issued", hold_address));
        return;
      end
    end
  endtask

  function automatic void send_measured(int port, bit write, bit [6:0] ctx, bit [47:0] va);
    request_t request;
    request = make_request(write, ctx, va);
    request.measure = 1'b1;
    request_queue[port].push_back(request);
  endfunction

  function automatic outcome_t translation_fault();
    return make_outcome(MODEL_TRANSLATION_FAULT, 8'd0, 40'd0);
  endfunction

  function automatic bit [63:0] random_leaf(bit writable);
    return model.leaf(8'(random32()), 24'(random32()), writable);
  endfunction

  // Assert resets in traffic and send the first accesses after the release.
  task automatic reset_with_traffic(bit core, bit cfg, int length, int placement);
    bit streams[4];
    bit [31:0] data;
    longint accepted_before[4];
    longint released;
    int held;
    $display("[%0d] reset: core %0d cfg %0d, %0d cycles, placement %0d", cycle, core, cfg, length, placement);
    @(negedge core_clk);
    if (placement == 1) begin
      #(period_ns * 0.45);
    end else if (placement == 2) begin
      #(period_ns * 0.55);
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
    end
    held = 0;
    for (int i = 0; i < length; i++) begin
      @(posedge core_clk);
      held++;
      @(negedge core_clk);
      // replace the requests on the pins by ones on unwritten contexts
      if (core && i == 4) begin
        for (int p = 0; p < 4; p++) begin
          streams[p] = stream_enable[p];
          stream_enable[p] = 1'b0;
          withdraw(p);
          request_queue[p].push_front(make_request(1'b0, 7'(100 + p), {6'(p), 42'(random32())}));
        end
      end
      if (!core && i == length - 3) begin
        for (int p = 0; p < 4; p++) begin
          streams[p] = stream_enable[p];
          stream_enable[p] = 1'b0;
          port_enable[p] = 1'b0;
        end
      end
    end
    if (core) begin
      core_rst_n = 1'b1;
      abandon_requests();
      shootdown_busy = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b1;
      model.walk_enable = 1'b0;
      for (int c = 0; c < 128; c++) begin
        model.context_valid[c] = 1'b0;
      end
    end
    released = cycle;
    for (int p = 0; p < 4; p++) begin
      accepted_before[p] = accepted_count[p];
      if (!core) begin
        request_queue[p].push_front(make_request(1'b0, 7'(100 + p), {6'(p), 42'(random32())}));
        port_enable[p] = 1'b1;
      end
    end

    // an AXI4-Lite access from the first cfg_clk edge on
    csr_expect(REG_CTRL, 32'h1, {31'd0, model.walk_enable});
    if (cycle - released > 30) begin
      fail($sformatf("first AXI4-Lite read after the reset took %0d cycles", cycle - released));
    end
    for (int p = 0; p < 4; p++) begin
      if (accepted_count[p] == accepted_before[p]) begin
        fail($sformatf("port %0d accepted nothing in the %0d cycles after the reset", p, cycle - released));
      end
      stream_enable[p] = streams[p];
    end
  endtask

  // workload

  task automatic test_workload();
    bit [6:0] ctx;
    bit [47:0] va;
    longint count_start;
    longint window;
    real rate;
    ctx = 7'd1;
    start(1);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        va = bank_va(1, 5, p % banks, i + 16 * (p / banks));
        map_random(ctx, va, chance(50));
        stream_pages[p].push_back(va);
        send(p, 1'b0, ctx, va);
      end
    end
    wait_idle();
    $display("[%0d] TLB warmed with 64 pages", cycle);

    stream_write_percent = 20;
    stream_measure = 1'b1;

    // Stream on one port for each bank, so that no two streams meet at a
    // bank and the figures are those of conflict-free hits.
    for (int p = 0; p < banks && p < 4; p++) begin
      stream_ctx[p] = ctx;
      stream_enable[p] = 1'b1;
    end
    wait_cycles(300);
    count_start = responses_total;
    window = 1000;
    wait_cycles(int'(window));
    rate = real'(responses_total - count_start) / real'(window);
    wait_cycles(100);
    stop_streams();
    wait_idle();
    $display("FIGURE hit_translations_per_cycle %0.2f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("[%0d] %0d hits measured", cycle, latency_count);
  endtask

  // misses, walks and faults

  task automatic alias_pairs(bit [6:0] ctx);
    bit [47:0] pages[$];
    bit [47:0] va;
    for (int i = 0; i < 4; i++) begin
      va = table_va(5, 2, 64 * i + 3);
      pages.push_back(va);
      pages.push_back(va ^ 48'h0100_0000);
      pages.push_back(va ^ 48'h0201_0000);
      pages.push_back(va ^ 48'h0402_0000);
    end
    foreach (pages[i]) begin
      map_random(ctx, pages[i], 1'b1);
    end
    foreach (pages[i]) begin
      send(i % 4, 1'b0, ctx, pages[i]);
      wait_idle();
    end
    for (int round = 0; round < 2; round++) begin
      foreach (pages[i]) begin
        send((i + round) % 4, 1'(i), ctx, pages[i] | 48'h0000_0000_1230);
      end
    end
    wait_idle();
    $display("[%0d] %0d aliasing pages checked", cycle, pages.size());
  endtask

  task automatic test_miss();
    bit [47:0] va_a;
    bit [47:0] va;
    bit [47:0] address;
    bit [47:0] level_address;
    outcome_t expected;
    int mark;
    int count;
    longint answered;
    start(2, 3);

    // no walk while walks are disabled
    va_a = table_va(1, 1, 1);
    map_random(7'd2, va_a, 1'b1);
    set_walk_enable(1'b0);
    mark = read_log.size();
    send_fixed(0, 1'b0, 7'd2, va_a, translation_fault(), translation_fault(), 1);
    wait_idle();
    if (read_log.size() != mark) begin
      fail("walk read issued while CTRL.walk_enable is 0");
    end
    set_walk_enable(1'b1);

    // walks at every level and walk-cache hits at both levels
    single_walk(0, 1'b0, 7'd2, va_a, 0, "full walk");
    va = table_va(1, 1, 2);
    map_random(7'd2, va, 1'b1);
    single_walk(1, 1'b0, 7'd2, va, 2, "level-2 pointer cached");
    va = table_va(1, 2, 1);
    map_random(7'd2, va, 1'b1);
    single_walk(2, 1'b0, 7'd2, va, 1, "level-1 pointer cached");
    va = table_va(2, 7, 0);
    map_random_large(7'd2, va, 1'b1);
    single_walk(3, 1'b0, 7'd2, va, 0, "large page walk");
    va = table_va(2, 8, 0);
    map_random_large(7'd2, va, 1'b1);
    single_walk(0, 1'b1, 7'd2, va | 48'h0123_4568, 1, "large page under a cached level-1 pointer");

    // cached translations still hit while walks are disabled
    set_walk_enable(1'b0);
    mark = read_log.size();
    expected = model.translate(1'b0, 7'd2, va_a | 48'h1238);
    send_fixed(model.bank_of(va_a), 1'b0, 7'd2, va_a | 48'h1238, expected, expected, 1);
    va = table_va(1, 1, 3);
    map_random(7'd2, va, 1'b1);
    send_fixed(1, 1'b0, 7'd2, va, translation_fault(), translation_fault(), 1);
    wait_idle();
    if (read_log.size() != mark) begin
      fail("walk read issued while CTRL.walk_enable is 0");
    end
    set_walk_enable(1'b1);

    // translation faults at every level
    single_walk(0, 1'b0, 7'd20, table_va(1, 1, 1), 0, "unwritten context");
    single_walk(1, 1'b0, 7'd3, table_va(9, 0, 0), 0, "level-1 descriptor invalid");
    model.write_word(model.descriptor_address(1, {model.context_base[3], 16'd0}, table_va(10, 0, 0)),
                     model.leaf(8'd1, 24'd1, 1'b1));
    single_walk(2, 1'b0, 7'd3, table_va(10, 0, 0), 0, "level-1 leaf");
    void'(model.table_at(7'd3, table_va(11, 0, 0), 2));
    single_walk(3, 1'b0, 7'd3, table_va(11, 4, 0), 0, "level-2 descriptor invalid");
    void'(model.table_at(7'd3, table_va(12, 1, 0), 3));
    single_walk(0, 1'b0, 7'd3, table_va(12, 1, 5), 0, "level-3 descriptor invalid");
    va = table_va(13, 1, 5);
    model.write_word(model.leaf_address(7'd3, va, 1'b0), model.pointer(model.new_table()));
    single_walk(1, 1'b0, 7'd3, va, 0, "level-3 table descriptor");

    // bus errors at every level
    for (int level = 1; level <= 3; level++) begin
      va = table_va(14 + level, 1, 1);
      map_random(7'd3, va, 1'b1);
      void'(model.translate(1'b0, 7'd3, va));
      model.set_bus_error(model.reads[level - 1]);
      single_walk(level, 1'b0, 7'd3, va, 0, $sformatf("bus error at level %0d", level));
    end

    // permission faults on small and large pages, by walk and by hit
    va = table_va(1, 1, 8);
    map_random(7'd2, va, 1'b0);
    single_walk(0, 1'b1, 7'd2, va, -1, "write to a read-only page");
    send(1, 1'b1, 7'd2, va | 48'h10);
    send(2, 1'b0, 7'd2, va | 48'h18);
    wait_idle();
    va = table_va(3, 9, 0);
    map_random_large(7'd2, va, 1'b0);
    single_walk(1, 1'b1, 7'd2, va, -1, "write to a read-only large page");
    send(1, 1'b1, 7'd2, va | 48'h0ff0_0010);
    send(1, 1'b0, 7'd2, va | 48'h0ff0_0010);
    wait_idle();

    // misses from four ports on one page share one walk
    latency_low = 20;
    latency_high = 30;
    va = table_va(1, 1, 20);
    map_random(7'd2, va, 1'b1);
    address = model.leaf_address(7'd2, va, 1'b0);
    for (int p = 0; p < 4; p++) begin
      send(p, 1'(p), 7'd2, va | 48'(p * 8));
    end
    wait_idle();
    if (reads_of(address) != 1) begin
      fail($sformatf("four misses on one page made %0d leaf reads", reads_of(address)));
    end

    // misses on one large page from four banks share one level-2 read
    va = table_va(4, 3, 0);
    map_random_large(7'd2, va, 1'b1);
    address = model.leaf_address(7'd2, va, 1'b1);
    for (int b = 0; b < banks; b++) begin
      send(b, 1'b0, 7'd2, bank_va(4, 3, b, b + 1));
    end
    wait_idle();
    if (reads_of(address) != 1) begin
      fail($sformatf("misses on one large page from %0d banks made %0d level-2 reads", banks, reads_of(address)));
    end
    latency_low = 2;
    latency_high = 12;

    // a hit is served while a miss waits in the same bank
    va = bank_va(1, 1, model.bank_of(va_a), 40);
    map_random(7'd2, va, 1'b1);
    hold_address = model.leaf_address(7'd2, va, 1'b0);
    hold_seen = 1'b0;
    hold_enable = 1'b1;
    send(0, 1'b0, 7'd2, va);
    wait_hold();
    answered = answered_count[1];
    send(1, 1'b0, 7'd2, va_a | 48'h40);
    count = 0;
    while (answered_count[1] == answered && count < 60) begin
      wait_cycles(1);
      count++;
    end
    if (answered_count[1] == answered) begin
      fail("hit not answered while a miss in its bank waits");
    end
    hold_enable = 1'b0;
    wait_idle();

    // a second miss on a page meets its refill at every offset
    rvalid_percent = 100;
    for (int offset = 0; offset <= 14; offset++) begin
      va = table_va(1, 1, 500 + offset);
      map_random(7'd2, va, 1'b1);
      address = model.leaf_address(7'd2, va, 1'b0);
      hold_address = address;
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      send(0, 1'b0, 7'd2, va);
      wait_hold();
      wait_cycles(4);
      hold_enable = 1'b0;
      wait_cycles(offset);
      send(1, 1'b1, 7'd2, va | 48'h28);
      wait_idle();
      if (reads_of(address) != 1) begin
        fail($sformatf("a second miss %0d cycles after the walk's data made %0d leaf reads", offset,
                       reads_of(address)));
      end
    end
    rvalid_percent = 90;
    $display("[%0d] second misses at 15 offsets from a refill checked", cycle);

    for (int b = 0; b < banks; b++) begin
      fill_set(7'd2, b);
    end

    alias_pairs(7'd2);
  endtask

  // Fill the eight ways of one set, touch them in a known order and check the replaced way.
  task automatic fill_set(bit [6:0] ctx, int bank);
    bit [47:0] pages[$];
    bit [47:0] va;
    int order[8] = '{3, 1, 7, 5, 2, 0, 6, 4};
    int mark;
    int set;
    set = -1;
    for (int level2 = 1; level2 <= 8 && pages.size() < 9; level2++) begin
      for (int upper = 0; upper < 32 && pages.size() < 9; upper++) begin
        va = table_va(21, level2, upper * 256 + 200);
        if (model.bank_of(va) == bank && (set < 0 || model.set_of(va) == set)) begin
          set = model.set_of(va);
          pages.push_back(va);
        end
      end
    end
    foreach (pages[i]) begin
      map_random(ctx, pages[i], 1'b1);
    end

    // fill ways 0 to 7 in order
    for (int i = 0; i < 8; i++) begin
      send(i % 4, 1'b0, ctx, pages[i]);
      wait_idle();
    end

    // touch every way, leaving way 3 the pseudo-LRU victim
    mark = read_log.size();
    foreach (order[i]) begin
      send(i % 4, 1'(i % 2), ctx, pages[order[i]] | 48'h0000_0000_0100);
      wait_idle();
    end
    if (read_log.size() != mark) begin
      fail($sformatf("bank %0d set %0d: eight pages in eight ways made %0d walk reads", bank, set,
                     read_log.size() - mark));
    end

    // a ninth page replaces way 3 alone
    send(0, 1'b0, ctx, pages[8]);
    wait_idle();
    mark = read_log.size();
    for (int i = 0; i < 9; i++) begin
      if (i != 3) begin
        send(i % 4, 1'b0, ctx, pages[i] | 48'h0000_0000_0200);
        wait_idle();
      end
    end
    if (read_log.size() != mark) begin
      fail($sformatf("bank %0d set %0d: the ninth page replaced a way other than the pseudo-LRU one (%0d walk reads)",
                     bank, set, read_log.size() - mark));
    end
    send(1, 1'b0, ctx, pages[3] | 48'h0000_0000_0300);
    wait_idle();
    if (read_log.size() == mark) begin
      fail($sformatf("bank %0d set %0d: the pseudo-LRU page still hit after its way was replaced", bank, set));
    end
    $display("[%0d] bank %0d set %0d: eight ways and the pseudo-LRU victim checked", cycle, bank, set);
  endtask

  task automatic test_alias();
    start(2);
    alias_pairs(7'd2);
  endtask

  // large pages

  task automatic test_large();
    bit [6:0] ctx;
    bit [47:0] pages[$];
    bit [47:0] address;
    bit [47:0] va;
    int mark;
    ctx = 7'd6;
    start(6);
    latency_low = 10;
    latency_high = 20;

    // one page at offsets in every bank, from one port
    pages.push_back(table_va(3, 5, 0));
    map_random_large(ctx, pages[0], 1'b1);
    address = model.leaf_address(ctx, pages[0], 1'b1);
    for (int b = 0; b < banks; b++) begin
      send(0, 1'b0, ctx, bank_va(3, 5, b, b + 2));
    end
    wait_idle();
    if (reads_of(address) != 1) begin
      fail($sformatf("large page missed in %0d banks made %0d level-2 reads", banks, reads_of(address)));
    end

    // fill the rest of the port's large-page cache
    for (int i = 1; i < 12; i++) begin
      va = table_va(3, 5 + i, 0);
      pages.push_back(va);
      map_random_large(ctx, va, 1'(i % 2));
      send(0, 1'b0, ctx, va | 48'h0000_0040);
    end
    wait_idle();

    // all twelve hit with no walk
    latency_max = 0;
    mark = read_log.size();
    for (int round = 0; round < 2; round++) begin
      foreach (pages[i]) begin
        send_measured(0, 1'(random32()), ctx, pages[i] | 48'(random32() & 32'h1fff_fff8));
      end
    end
    wait_idle();
    if (read_log.size() != mark) begin
      fail($sformatf("twelve large pages in one port made %0d more walk reads", read_log.size() - mark));
    end
    if (latency_max > 7) begin
      fail($sformatf("large-page hit took %0d cycles", latency_max));
    end
    $display("[%0d] twelve large pages hit in %0d cycles at most", cycle, latency_max);

    // two contexts in the other ports' large-page caches
    program_context(7'd5);
    map_random_large(7'd5, pages[0], 1'b1);
    va = table_va(3, 30, 0);
    map_random_large(7'd5, va, 1'b1);
    for (int p = 1; p < 4; p++) begin
      send(p, 1'b0, ctx, pages[0] | 48'h0000_0080);
      wait_idle();
      send(p, 1'b0, 7'd5, va | 48'h0000_0080);
      wait_idle();
    end

    // an unrelated page shootdown leaves both entries
    shootdown_queue.push_back(shootdown_word(KIND_PAGE, ctx, table_va(3, 31, 0)));
    wait_shootdowns();
    mark = read_log.size();
    for (int p = 1; p < 4; p++) begin
      send(p, 1'b1, ctx, pages[0] | 48'h0100_00c0);
      send(p, 1'b0, 7'd5, va | 48'h0100_00c0);
    end
    wait_idle();
    if (read_log.size() != mark) begin
      fail($sformatf("large pages of two contexts made %0d walk reads after an unrelated shootdown",
                     read_log.size() - mark));
    end

    // neither entry answers for the other context
    for (int p = 1; p < 4; p++) begin
      send(p, 1'b0, 7'd5, pages[0] | 48'h0200_0000);
      send(p, 1'b1, ctx, va | 48'h0200_0000);
    end
    wait_idle();
    $display("[%0d] large pages of two contexts checked in ports 1 to 3", cycle);

    // a page shootdown at another offset removes the large page
    model.remap(ctx, pages[0], 1'b1, random_leaf(1'b1));
    shootdown_queue.push_back(shootdown_word(KIND_PAGE, ctx, bank_va(3, 5, 1, 7)));
    wait_shootdowns();
    for (int b = 0; b < banks; b++) begin
      send(b, 1'b0, ctx, bank_va(3, 5, b, 9));
      send(0, 1'b1, ctx, bank_va(3, 5, b, 11));
    end
    wait_idle();
  endtask

  // bank conflicts

  task automatic test_conflict();
    bit [6:0] ctx;
    bit [47:0] va;
    bit [47:0] pool[$];
    ctx = 7'd7;
    start(7);
    for (int i = 0; i < 20; i++) begin
      va = bank_va(1, 3, 0, i);
      map_random(ctx, va, chance(70));
      pool.push_back(va);
      if (i < 16) begin
        send(0, 1'b0, ctx, va);
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      stream_pages[p] = pool;
      ready_percent[p] = 50;
    end
    stream_write_percent = 25;

    // run out of response slots before the responses drain
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 0;
    end
    start_streams(ctx);
    wait_cycles(80);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 50;
    end
    wait_cycles(1500);
    stop_streams();
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d accepted, %0d answered", p, accepted_count[p], answered_count[p]);
      if (accepted_count[p] != answered_count[p]) begin
        fail($sformatf("port %0d answered %0d of %0d requests", p, answered_count[p], accepted_count[p]));
      end
    end
  endtask

  // misses under hit streams

  task automatic test_starve();
    bit [6:0] ctx;
    bit [47:0] va;
    request_t request;
    ctx = 7'd8;
    start(8);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        va = bank_va(2, 1, p % banks, i + 8 * (p / banks));
        map_random(ctx, va, 1'b1);
        stream_pages[p].push_back(va);
        send(p, 1'b0, ctx, va);
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      va = bank_va(2, 1, p % banks, 40 + p);
      map_random(ctx, va, 1'b1);
      request = make_request(1'b0, ctx, va);
      request.deadline = cycle + 250;
      request_queue[p].push_back(request);
    end
    start_streams(ctx);
    wait_cycles(100);
    shootdown_queue.push_back(shootdown_word(KIND_PAGE, ctx, table_va(9, 9, 9)));
    wait_shootdowns(600);
    $display("[%0d] shootdown acknowledged %0d cycles after it was taken, during hit streams", cycle,
             shootdown_ack_edge - shootdown_taken_edge);
    wait_cycles(100);
    stop_streams();
    wait_idle();
  endtask

  // shootdowns

  task automatic test_shootdown();
    bit [47:0] va;
    bit [47:0] page;
    bit [47:0] cached_page;
    bit [47:0] large_va;
    bit [1:0] kind;
    request_t request;
    bit [47:0] pages_held[7];
    start(4, 9);
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        va = bank_va(6, 1, p % banks, i + 8 * (p / banks));
        map_random(7'd9, va, 1'b1);
        stream_pages[p].push_back(va);
        send(p, 1'b0, 7'd9, va);
      end
      va = table_va(6, 2 + p, 0) | 48'd1;
      map_random_large(7'd9, va, 1'b1);
      stream_pages[p].push_back(va);
    end
    wait_idle();
    for (int p = 1; p < 4; p++) begin
      stream_ctx[p] = 7'd9;
      stream_enable[p] = 1'b1;
      ready_percent[p] = 80;
    end

    // rewrite a page whose walk is outstanding, and cached pages
    for (int k = 0; k < 4; k++) begin
      kind = 2'(k == 0 ? KIND_PAGE : (k == 1 ? KIND_CONTEXT : (k == 2 ? KIND_ALL : 3)));
      page = table_va(7, 1, 100 + k);
      cached_page = table_va(7, 1, 200 + k);
      large_va = table_va(8, 10 + k, 0);
      map_random(7'd4, page, 1'b1);
      map_random(7'd4, cached_page, 1'b1);
      map_random_large(7'd4, large_va, 1'b1);
      send(0, 1'b0, 7'd4, cached_page);
      for (int p = 0; p < 4; p++) begin
        send(p, 1'b0, 7'd4, large_va | 48'(p) << 20);
      end
      wait (request_queue[0].size() == 0 && request_queue[1].size() == 0 && request_queue[2].size() == 0
            && request_queue[3].size() == 0);
      wait_port_idle(0);
      wait_cycles(60);
      hold_address = model.leaf_address(7'd4, page, 1'b0);
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      send(0, 1'b0, 7'd4, page);
      wait_hold();
      model.remap(7'd4, page, 1'b0, random_leaf(1'b1));
      model.remap(7'd4, cached_page, 1'b0, random_leaf(1'b0));
      model.remap(7'd4, large_va, 1'b1, random_leaf(1'b1));
      if (kind == KIND_PAGE) begin
        shootdown_queue.push_back(shootdown_word(kind, 7'd4, page));
        shootdown_queue.push_back(shootdown_word(kind, 7'd4, cached_page));
        shootdown_queue.push_back(shootdown_word(kind, 7'd4, large_va | 48'h0567_0000));
      end else begin
        shootdown_queue.push_back(shootdown_word(kind, 7'd4, page));
      end
      wait_cycles(30);
      hold_enable = 1'b0;
      wait_shootdowns();
      $display("[%0d] shootdown kind %0d acknowledged", cycle, kind);
      for (int p = 0; p < 4; p++) begin
        send(p, 1'b0, 7'd4, page);
        send(p, 1'b1, 7'd4, cached_page);
        send(p, 1'b0, 7'd4, large_va | 48'(p) << 20);
      end
      wait (request_queue[0].size() == 0 && request_queue[1].size() == 0 && request_queue[2].size() == 0
            && request_queue[3].size() == 0);
      wait_port_idle(0);
      wait_cycles(100);
    end
    stop_streams();
    wait_idle();

    // a new request meets the completion of the old walk of its page
    for (int offset = -6; offset <= 6; offset++) begin
      page = table_va(7, 2, 300 + offset + 6);
      map_random(7'd4, page, 1'b1);
      hold_address = model.leaf_address(7'd4, page, 1'b0);
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      send(0, 1'b0, 7'd4, page);
      wait_hold();
      model.remap(7'd4, page, 1'b0, random_leaf(1'b1));
      shootdown_queue.push_back(shootdown_word(KIND_PAGE, 7'd4, page));
      wait (shootdown_busy);
      wait_cycles(40);
      for (int step = -6; step <= 6; step++) begin
        if (step == offset) begin
          request = make_request(1'b0, 7'd4, page | 48'h88);
          request.strict_new = 1'b1;
          request_queue[1].push_back(request);
        end
        if (step == 0) begin
          hold_enable = 1'b0;
        end
        wait_cycles(1);
      end
      wait_shootdowns();
      wait_idle();
    end
    $display("[%0d] requests at 13 offsets from the old walk's completion checked", cycle);

    // a shootdown meets a large-page answer at every stage of its return
    rvalid_percent = 100;
    for (int offset = 0; offset <= 12; offset++) begin
      large_va = table_va(8, 20 + offset, 0);
      map_random_large(7'd4, large_va, 1'b1);
      hold_address = model.leaf_address(7'd4, large_va, 1'b1);
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      send(2, 1'b0, 7'd4, large_va);
      wait_hold();
      model.remap(7'd4, large_va, 1'b1, random_leaf(1'b1));
      hold_enable = 1'b0;
      wait_cycles(offset);
      shootdown_queue.push_back(shootdown_word(KIND_PAGE, 7'd4, large_va));
      wait_shootdowns();
      wait_idle();
      request = make_request(1'b0, 7'd4, large_va | 48'h0010_0000);
      request.strict_new = 1'b1;
      request_queue[2].push_back(request);
      wait_idle();
    end
    rvalid_percent = 90;
    $display("[%0d] large-page answers at 13 offsets from a shootdown checked", cycle);

    // the acknowledge waits for a response held in the last busy slot
    for (int i = 0; i < 7; i++) begin
      pages_held[i] = table_va(7, 3, i);
      map_random(7'd4, pages_held[i], 1'b1);
      send(1, 1'b0, 7'd4, pages_held[i]);
    end
    wait_idle();
    ready_percent[1] = 0;
    for (int i = 0; i < 7; i++) begin
      send(1, 1'b0, 7'd4, pages_held[i] | 48'h40);
    end
    wait (request_queue[1].size() == 0);
    wait_cycles(30);
    page = table_va(7, 3, 7);
    map_random(7'd4, page, 1'b1);
    hold_address = model.leaf_address(7'd4, page, 1'b0);
    hold_seen = 1'b0;
    hold_enable = 1'b1;
    send(1, 1'b0, 7'd4, page);
    wait_hold();
    shootdown_queue.push_back(shootdown_word(KIND_PAGE, 7'd4, table_va(9, 9, 9)));
    wait (shootdown_busy);
    wait_cycles(40);
    ready_percent[1] = 100;
    wait_cycles(30);
    ready_percent[1] = 0;
    hold_enable = 1'b0;
    wait_cycles(60);
    ready_percent[1] = 100;
    wait_shootdowns();
    wait_idle();
    $display("[%0d] acknowledge after a held response in slot 7 checked", cycle);
  endtask

  // registers

  task automatic test_csr();
    bit [47:0] va;
    bit [47:0] base;
    bit [31:0] data;
    bit [31:0] expected;
    start(40);

    // CTRL
    csr_expect(REG_CTRL, 32'h1, 32'h1);
    csr_write(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'hffff_ffff, 32'h0);
    csr_write(REG_CTRL, 32'h1, 4'h0);
    csr_expect(REG_CTRL, 32'h1, 32'h0);
    csr_write(REG_CTRL, 32'h1, 4'h1, 1);
    csr_expect(REG_CTRL, 32'h1, 32'h1);
    csr_write(REG_CTRL, 32'h0, 4'h8, 2);
    csr_expect(REG_CTRL, 32'h1, 32'h0);
    set_walk_enable(1'b1);
    csr_expect(REG_STATUS, 32'h3, 32'h0);

    // context registers
    csr_write(REG_CTX_INDEX, 32'hffff_ffff);
    csr_expect(REG_CTX_INDEX, 32'h7f, 32'h7f);
    csr_write(REG_CTX_BASE_LO, 32'habcd_1234);
    csr_expect(REG_CTX_BASE_LO, 32'hffff_ffff, 32'habcd_0000);
    csr_write(REG_CTX_BASE_HI, 32'h1234_5678);
    csr_expect(REG_CTX_BASE_HI, 32'h0000_ffff, 32'h0000_5678);

    // read command
    csr_write(REG_CTX_INDEX, 32'd40);
    csr_write(REG_CTX_CMD, 32'd3);
    wait_context_idle();
    base = {model.context_base[40], 16'd0};
    csr_expect(REG_CTX_BASE_LO, 32'hffff_ffff, {base[31:16], 16'd0});
    csr_expect(REG_CTX_BASE_HI, 32'h0000_ffff, {16'd0, base[47:32]});

    // write commands and the valid words
    program_context(7'd41);
    program_context(7'd77);
    program_context(7'd127);
    program_context(7'd0);
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 32; b++) begin
        expected[b] = model.context_valid[32 * w + b];
      end
      csr_expect(REG_CTX_VALID0 + 12'(4 * w), 32'hffff_ffff, expected);
    end

    // clear command and ignored codes
    csr_write(REG_CTX_INDEX, 32'd41);
    csr_write(REG_CTX_CMD, 32'd2);
    wait_context_idle();
    model.clear_context(7'd41);
    csr_write(REG_CTX_INDEX, 32'd42);
    csr_write(REG_CTX_BASE_LO, 32'h0005_0000);
    csr_write(REG_CTX_CMD, 32'd0);
    wait_context_idle();
    csr_write(REG_CTX_CMD, 32'd5);
    wait_context_idle();
    csr_write(REG_CTX_CMD, 32'hffff_fff1);
    wait_context_idle();
    csr_expect(REG_CTX_VALID0 + 12'd4, 32'hffff_ffff, 32'h0000_0100);
    va = table_va(1, 1, 1);
    map_random(7'd41, va, 1'b1);
    send(0, 1'b0, 7'd41, va);
    send(1, 1'b0, 7'd42, va);
    send(2, 1'b0, 7'd40, va);
    map_random(7'd40, va | 48'h0001_0000, 1'b1);
    send(3, 1'b0, 7'd40, va | 48'h0001_0000);
    wait_idle();

    // fault log
    csr_write(REG_FAULT_STATUS, 32'h1);
    csr_expect(REG_FAULT_STATUS, 32'hffff_ffff, 32'h0);
    va = table_va(21, 22, 23) | 48'h4567;
    send(0, 1'b0, 7'd50, va);
    wait_idle();
    csr_expect(REG_FAULT_STATUS, 32'hffff_ffff, {16'd1, 1'b0, 7'd50, 3'd0, 2'd0, 2'd1, 1'b1});
    csr_expect(REG_FAULT_VA_LO, 32'hffff_ffff, {va[31:16], 16'd0});
    csr_expect(REG_FAULT_VA_HI, 32'hffff_ffff, {16'd0, va[47:32]});
    program_context(7'd43);
    va = table_va(3, 3, 3);
    map_random(7'd43, va, 1'b1);
    void'(model.translate(1'b0, 7'd43, va));
    model.set_bus_error(model.reads[1]);
    send(1, 1'b0, 7'd43, va);
    wait_idle();
    csr_expect(REG_FAULT_STATUS, 32'hffff_ffff, {16'd2, 1'b0, 7'd50, 3'd0, 2'd0, 2'd1, 1'b1});
    csr_write(REG_FAULT_STATUS, 32'hffff_fffe);
    csr_expect(REG_FAULT_STATUS, 32'hffff_0000, {16'd2, 16'd0});
    csr_write(REG_FAULT_STATUS, 32'h1);
    csr_expect(REG_FAULT_STATUS, 32'hffff_ffff, 32'h0);
    csr_expect(REG_FAULT_VA_LO, 32'hffff_ffff, 32'h0);
    csr_expect(REG_FAULT_VA_HI, 32'hffff_ffff, 32'h0);
    send(2, 1'b0, 7'd43, va | 48'h0000_0000_0100);
    wait_idle();
    csr_expect(REG_FAULT_STATUS, 32'hffff_ffff, {16'd1, 1'b0, 7'd43, 3'd0, 2'd2, 2'd3, 1'b1});
    csr_expect(REG_FAULT_VA_LO, 32'hffff_ffff, {va[31:16], 16'd0});

    // a miss with walks disabled is not logged
    set_walk_enable(1'b0);
    send_fixed(3, 1'b0, 7'd43, table_va(3, 3, 9), translation_fault(), translation_fault(), 1);
    wait_idle();
    csr_expect(REG_FAULT_STATUS, 32'hffff_0000, {16'd1, 16'd0});
    set_walk_enable(1'b1);

    // unmapped addresses
    csr_write(REG_CTX_INDEX, 32'd9);
    csr_write(12'h00C, 32'hffff_ffff);
    csr_write(12'h030, 32'hffff_ffff);
    csr_write(12'hffc, 32'hffff_ffff);
    csr_expect(12'h00C, 32'hffff_ffff, 32'h0);
    csr_expect(12'h030, 32'hffff_ffff, 32'h0);
    csr_expect(12'h04C, 32'hffff_ffff, 32'h0);
    csr_expect(12'hffc, 32'hffff_ffff, 32'h0);
    csr_expect(REG_CTX_INDEX, 32'hffff_ffff, 32'd9);
    csr_expect(REG_CTRL, 32'hffff_ffff, 32'h1);
    csr_expect(REG_ID, 32'hffff_0000, 32'h4154_0000);

    // STATUS shows a core reset, and the configuration survives it
    fork
      begin
        core_rst_n = 1'b0;
        wait_cycles(40);
        core_rst_n = 1'b1;
        abandon_requests();
      end
      begin
        wait_cycles(10);
        csr_expect(REG_STATUS, 32'h2, 32'h2);
      end
    join
    wait_cycles(10);
    csr_expect(REG_STATUS, 32'h3, 32'h0);
    csr_expect(REG_CTRL, 32'hffff_ffff, 32'h1);
    csr_expect(REG_CTX_VALID0 + 12'd4, 32'hffff_ffff, 32'h0000_0900);
    csr_expect(REG_FAULT_STATUS, 32'hffff_0000, {16'd1, 16'd0});
    send(0, 1'b0, 7'd40, table_va(1, 1, 1) | 48'h0001_0000);
    wait_idle();
  endtask

  // resets in traffic

  task automatic reset_pages(bit [6:0] ctx, int level1);
    bit [47:0] va;
    for (int p = 0; p < 4; p++) begin
      stream_pages[p].delete();
      for (int i = 0; i < 6; i++) begin
        va = bank_va(level1, 1, p % banks, i + 6 * (p / banks));
        map_random(ctx, va, chance(70));
        stream_pages[p].push_back(va);
      end
      va = table_va(level1, 10 + p, 0) | 48'd1;
      map_random_large(ctx, va, 1'b1);
      stream_pages[p].push_back(va);
      stream_pages[p].push_back(table_va(level1, 20 + p, 0) | 48'd1);
      stream_pages[p].push_back(bank_va(level1, 1, p % banks, 50));
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    start(10);
    reset_pages(7'd10, 4);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 80;
    end
    stream_write_percent = 20;
    latency_high = 16;
    start_streams(7'd10);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random_range(150, 300));
      if (i == 1) begin
        shootdown_queue.push_back(shootdown_word(KIND_CONTEXT, 7'd10, 48'd0));
        wait_cycles(3);
      end
      fork
        reset_with_traffic(1'b1, 1'b0, 8, i);
        begin
          // an AXI4-Lite access spans the core reset
          wait_cycles(1);
          csr_expect(REG_CTX_VALID0, 32'hffff_ffff, 32'h0000_0400);
        end
      join
    end
    wait_cycles(200);
    stop_streams();
    wait_idle();
    wait_shootdowns();
  endtask

  task automatic test_reset_cfg();
    bit [47:0] va;
    bit [47:0] fresh;
    start(12);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        va = bank_va(5, 1, p % banks, i + 8 * (p / banks));
        map_random(7'd12, va, chance(70));
        stream_pages[p].push_back(va);
        send(p, 1'b0, 7'd12, va);
      end
      va = table_va(5, 10 + p, 0);
      map_random_large(7'd12, va, 1'b1);
      stream_pages[p].push_back(va | 48'd1);
      send(p, 1'b0, 7'd12, va);
    end
    wait_idle();
    saved_model = model.copy();
    stream_fixed = 1'b1;
    stream_write_percent = 20;
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 90;
    end
    start_streams(7'd12);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random_range(100, 200));
      reset_with_traffic(1'b0, 1'b1, 16, i);

      // the configuration is gone, the cached translations are not
      wait_cycles(50);
      stop_streams();
      wait_idle();
      fresh = bank_va(5, 1, i % banks, 60 + i);
      map_random(7'd12, fresh, 1'b1);
      send(0, 1'b0, 7'd12, fresh);
      wait_idle();
      program_context(7'd12);
      set_walk_enable(1'b1);
      send(1, 1'b0, 7'd12, fresh);
      wait_idle();
      saved_model = model.copy();
      start_streams(7'd12);
    end
    wait_cycles(100);
    stop_streams();
    wait_idle();
  endtask

  task automatic test_reset_both();
    start(11);
    reset_pages(7'd11, 6);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 85;
    end
    stream_write_percent = 20;
    start_streams(7'd11);
    for (int i = 0; i < 2; i++) begin
      wait_cycles(random_range(150, 300));
      reset_with_traffic(1'b1, 1'b1, 24, i);
      wait_cycles(30);
      stop_streams();
      wait_idle();
      program_context(7'd11);
      set_walk_enable(1'b1);
      start_streams(7'd11);
    end
    wait_cycles(200);
    stop_streams();
    wait_idle();
  endtask

  // Check a context entry by the read command.
  task automatic expect_entry(bit [6:0] ctx, bit [47:16] first, bit [47:16] second);
    bit [31:0] low;
    bit [31:0] high;
    bit [47:16] base;
    csr_write(REG_CTX_INDEX, {25'd0, ctx});
    csr_write(REG_CTX_CMD, 32'd3);
    wait_context_idle();
    csr_read(REG_CTX_BASE_LO, low);
    csr_read(REG_CTX_BASE_HI, high);
    base = {high[15:0], low[31:16]};
    if (base != first && base != second) begin
      fail($sformatf("context %0d holds base %08h, expected %08h or %08h", ctx, base, first, second));
    end
  endtask

  longint csr_write_edge;

  task automatic test_reset_crossing();
    bit [47:16] target[2];
    bit [47:0] pages[4];
    bit [6:0] ctx;
    bit core;
    bit cfg;
    int offset;
    int kind;
    bit [47:16] choice;
    bit [47:16] previous_base;
    bit [31:0] data;
    start(20, 21, 22);
    for (int c = 0; c < 3; c++) begin
      pages[c] = table_va(2, 1, 10 + c);
      map_random(7'(20 + c), pages[c], 1'b1);
    end

    // two tables for context 23 that map its page to different frames
    pages[3] = table_va(2, 1, 13);
    for (int t = 0; t < 2; t++) begin
      model.context_base[23] = '0;
      void'(model.table_at(7'd23, 48'd0, 1));
      target[t] = model.context_base[23];
      map_random(7'd23, pages[3], 1'b1);
    end
    write_context(7'd23, target[1]);
    previous_base = target[1];

    for (int iteration = 0; iteration < 42; iteration++) begin
      kind = iteration / 14;
      offset = iteration % 14;
      core = kind != 1;
      cfg = kind != 0;
      choice = target[iteration % 2];
      csr_write(REG_CTX_INDEX, 32'd23);
      csr_write(REG_CTX_BASE_LO, {choice[31:16], 16'd0});
      csr_write(REG_CTX_BASE_HI, {16'd0, choice[47:32]});
      fork
        csr_write(REG_CTX_CMD, 32'd1);
        begin
          wait (csr_awvalid && csr_awaddr == REG_CTX_CMD);
          wait (!csr_awvalid);
          wait_cycles(offset);
          @(negedge core_clk);
          #(period_ns * (iteration % 2 == 0 ? 0.45 : 0.55));
          if (core) begin
            core_rst_n = 1'b0;
          end
          if (cfg) begin
            cfg_rst_n = 1'b0;
          end
        end
      join
      wait_cycles(kind == 0 ? 8 : (kind == 1 ? 16 : 24));
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      abandon_requests();
      wait_cycles(4);
      wait_context_idle();

      // other contexts keep their entries
      expect_entry(7'd20, model.context_base[20], model.context_base[20]);
      expect_entry(7'd22, model.context_base[22], model.context_base[22]);
      if (cfg) begin
        expect_entry(7'd23, choice, previous_base);
        model.walk_enable = 1'b0;
        for (int c = 0; c < 128; c++) begin
          model.context_valid[c] = 1'b0;
        end
        csr_expect(REG_CTX_VALID0, 32'hffff_ffff, 32'h0);
        for (int c = 20; c < 23; c++) begin
          program_context(7'(c));
        end
        write_context(7'd23, choice);
        set_walk_enable(1'b1);
      end else begin
        expect_entry(7'd23, choice, choice);
        csr_expect(REG_CTX_VALID0, 32'hffff_ffff, 32'h00f0_0000);
      end
      previous_base = choice;
      model.context_base[23] = choice;
      model.context_valid[23] = 1'b1;

      // the walk cache may hold pointers of the other table
      shootdown_queue.push_back(shootdown_word(KIND_CONTEXT, 7'd23, 48'd0));
      wait_shootdowns();

      // walks read the right entries
      for (int c = 0; c < 4; c++) begin
        send(c, 1'b0, 7'(20 + c), pages[c] | 48'(iteration * 8));
      end
      wait_idle();
      if (offset == 13) begin
        $display("[%0d] reset kind %0d checked at 14 offsets", cycle, kind);
      end
    end
  endtask

  // random mix

  task automatic test_random();
    bit [47:0] va;
    bit [47:0] pool[2][$];
    bit [6:0] contexts[2];
    int which;
    int pick;
    int kind;
    bit [47:0] page;
    bit [31:0] data;
    contexts[0] = 7'd15;
    contexts[1] = 7'd16;
    start(15, 16);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 12; i++) begin
        va = bank_va(2 + c, 1, i % banks, i / banks);
        map_random(contexts[c], va, chance(70));
        pool[c].push_back(va);
      end
      for (int i = 0; i < 4; i++) begin
        va = table_va(2 + c, 10 + i, 0);
        map_random_large(contexts[c], va, chance(70));
        pool[c].push_back(va | 48'd1);
      end
      pool[c].push_back(table_va(2 + c, 1, 900));
      pool[c].push_back(table_va(2 + c, 30, 0) | 48'd1);
      va = table_va(2 + c, 2, 5);
      map_random(contexts[c], va, 1'b1);
      void'(model.translate(1'b0, contexts[c], va));
      model.set_bus_error(model.reads[2]);
      pool[c].push_back(va);
    end
    for (int p = 0; p < 4; p++) begin
      stream_pages[p] = pool[p / 2];
      stream_ctx[p] = contexts[p / 2];
      ready_percent[p] = 70;
    end
    stream_write_percent = 30;
    stream_percent = 80;
    latency_low = 1;
    latency_high = 30;
    arready_percent = 70;
    rvalid_percent = 80;
    ack_ready_percent = 60;
    for (int p = 0; p < 4; p++) begin
      stream_enable[p] = 1'b1;
    end
    for (int round = 0; round < 12; round++) begin
      wait_cycles(random_range(150, 350));
      which = random_range(0, 1);
      pick = random_range(0, 15);
      page = pool[which][pick];
      page[0] = 1'b0;
      model.remap(contexts[which], page, pick >= 12, chance(85) ? random_leaf(chance(60)) : 64'd0);
      kind = random_range(0, 4);
      $display("[%0d] remap ctx %0d page %012h, shootdown kind %0d", cycle, contexts[which], page, kind);
      if (kind == 4) begin
        shootdown_queue.push_back(shootdown_word(KIND_PAGE, contexts[which], page ^ 48'h0001_0000));
      end
      shootdown_queue.push_back(shootdown_word(2'(kind == 4 ? 2 : kind), contexts[which],
                                              page | (pick >= 12 ? 48'(random32() & 32'h1fff_0000) : 48'd0)));
      if (chance(50)) begin
        csr_read(REG_STATUS, data);
      end
    end
    wait_shootdowns();
    stop_streams();
    wait_idle();
  endtask

  // run selection
  initial begin
    int seed;
    errors = 0;
    finished = 1'b0;
    first_failure = "";
    banks = 2;
    seed = 1;
    test_name = "workload";
    watchdog_cycles = 40000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("banks=%d", banks));
    trace = $test$plusargs("trace");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;
    model = new(banks);
    saved_model = model;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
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
    csr_write_busy = 1'b0;
    csr_read_busy = 1'b0;
    check_enable = 1'b0;
    latency_low = 2;
    latency_high = 12;
    arready_percent = 80;
    rvalid_percent = 90;
    ack_ready_percent = 100;
    hold_enable = 1'b0;
    hold_seen = 1'b0;
    stream_percent = 100;
    stream_write_percent = 0;
    stream_fixed = 1'b0;
    stream_measure = 1'b0;
    latency_max = 0;
    latency_count = 0;
    responses_total = 0;
    shootdown_presenting = 1'b0;
    shootdown_busy = 1'b0;
    shootdown_taken = 1'b0;
    shootdown_acked = 1'b0;
    shootdown_acks = 0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    cfg_low_cycles = 0;
    cfg_high_cycles = 0;
    both_low_ago = 0;
    both_low_cycles = 0;
    phase_previous = 1'b0;
    memory_reset();
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b0;
      presenting[p] = 1'b0;
      request_transfer[p] = 1'b0;
      response_transfer[p] = 1'b0;
      was_valid[p] = 1'b0;
      valid_since[p] = 0;
      ready_percent[p] = 100;
      port_enable[p] = 1'b1;
      stream_enable[p] = 1'b0;
      stream_ctx[p] = '0;
      next_tag[p] = 8'(p * 64);
      accepted_count[p] = 0;
      answered_count[p] = 0;
      for (int t = 0; t < 256; t++) begin
        tag_busy[p][t] = 1'b0;
      end
    end
    if (self_test() != 0) begin
      fail("reference model self-test");
    end
    $display("run %s, seed %0d, BANKS %0d, core_clk %0.3f ns", test_name, seed, banks, period_ns);
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "miss") begin
      test_miss();
    end else if (test_name == "large") begin
      test_large();
    end else if (test_name == "conflict") begin
      test_conflict();
    end else if (test_name == "starve") begin
      test_starve();
    end else if (test_name == "shootdown") begin
      test_shootdown();
    end else if (test_name == "csr") begin
      test_csr();
    end else if (test_name == "reset_core") begin
      test_reset_core();
    end else if (test_name == "reset_cfg") begin
      test_reset_cfg();
    end else if (test_name == "reset_both") begin
      test_reset_both();
    end else if (test_name == "reset_crossing") begin
      test_reset_crossing();
    end else if (test_name == "random") begin
      test_random();
    end else if (test_name == "alias") begin
      test_alias();
    end else begin
      fail($sformatf("unknown run %s", test_name));
    end
    finish_run();
  end

endmodule
