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
  bit answer_recording;
  logic [57:0] recorded_answer[bit [54:0]];
  longint responses_total;
  int latency_max;
  int latency_count;
  bit rate_recording = 1'b0;
  longint rate_answers[$];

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
    if (answer_recording) begin
      recorded_answer[request_word[54:0]] = word;
    end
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
    if (entry.request.measure && rate_recording) begin
      rate_answers.push_back(cycle);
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
  bit hold_all;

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
          if (open_reads[i].due <= cycle && !hold_all && !(hold_enable && open_reads[i].address == hold_address)) begin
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
        if (csr_bresp !== register_response(address)) begin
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
        if (csr_rresp !== register_response(address)) begin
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
    if (id !== register_id(banks)) begin
      fail($sformatf("ID reads %08h, expected %08h", id, register_id(banks)));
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
    int found;
    bit [47:0] together[4];
    longint answered;
    start(2, 3);

    // no walk while walks are disabled
    va_a = table_va(1, 1, 1);
    map_random(7'd2, va_a, 1'b1);
    set_walk_enable(1'b0);
    mark = read_log.size();
    expected = model.miss_answer(1'b0, 7'd2, va_a, 1'b0);
    send_fixed(0, 1'b0, 7'd2, va_a, expected, expected, 1);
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
    expected = model.miss_answer(1'b0, 7'd2, va, 1'b0);
    send_fixed(1, 1'b0, 7'd2, va, expected, expected, 1);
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

    // Walks that start in consecutive cycles read the walk cache back to
    // back, and each must still take its own cached level-2 pointer.
    for (int region = 0; region < 4; region++) begin
      va = table_va(30, 200 + region, 1);
      map_random(7'd2, va, 1'b1);
      send(region, 1'b0, 7'd2, va);
      wait_idle();
    end
    for (int round = 0; round < 2; round++) begin
      mark = read_log.size();
      for (int region = 0; region < 4; region++) begin
        together[region] = bank_va(30, 200 + region, (region + round) % banks, 3 + round);
        map_random(7'd2, together[region], 1'b1);
        send(region, 1'b0, 7'd2, together[region]);
      end
      wait_idle();
      count = read_log.size() - mark;
      if (count != 4) begin
        fail($sformatf("four walks under cached level-2 pointers made %0d walk reads", count));
      end
      for (int i = mark; i < read_log.size(); i++) begin
        found = 0;
        for (int region = 0; region < 4; region++) begin
          if (read_log[i].address == model.leaf_address(7'd2, together[region], 1'b0)) begin
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("walk read at %012h is not a level-3 read of the four walks", read_log[i].address));
        end
      end
    end
    $display("[%0d] walks in consecutive cycles under cached level-2 pointers checked", cycle);

    for (int b = 0; b < banks; b++) begin
      fill_set(7'd2, b);
    end
    touch_every_set(7'd2, 22);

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

  // Run one pseudo-LRU sequence in every set of every bank at once. Way 0 is
  // touched before way 2, so the hit on way 2 must turn the tree of ways 0 to
  // 3 back to ways 0 and 1, and way 1 is the victim.
  task automatic touch_every_set(bit [6:0] ctx, int level1);
    bit [47:0] pages[];
    int filled[];
    int order[8] = '{1, 3, 0, 2, 4, 5, 6, 7};
    int sets;
    int key;
    int mark;
    int missing;
    bit [47:0] va;
    bit seen[bit [47:0]];

    // nine pages for each bank and set, all under one level-2 table
    sets = banks * 128;
    pages = new[9 * sets];
    filled = new[sets];
    for (int index = 0; index < 8192; index++) begin
      va = table_va(level1, 1, index);
      key = model.bank_of(va) * 128 + model.set_of(va);
      if (filled[key] < 9) begin
        map_random(ctx, va, 1'b1);
        pages[9 * key + filled[key]] = va;
        filled[key]++;
      end
    end
    latency_low = 1;
    latency_high = 2;
    arready_percent = 100;
    rvalid_percent = 100;

    // Empty every set, then fill ways 0 to 7 in order.
    shootdown_queue.push_back(shootdown_word(KIND_ALL, ctx, 48'd0));
    wait_shootdowns();
    for (int step = 0; step < 8; step++) begin
      for (int i = 0; i < sets; i++) begin
        send(i % 4, 1'b0, ctx, pages[9 * i + step]);
      end
      wait_idle(6000);
    end
    $display("[%0d] %0d sets filled", cycle, sets);

    // touch every way
    mark = read_log.size();
    foreach (order[step]) begin
      for (int i = 0; i < sets; i++) begin
        send(i % 4, 1'(step % 2), ctx, pages[9 * i + order[step]] | 48'h0000_0000_0100);
      end
      wait_idle(6000);
    end
    if (read_log.size() != mark) begin
      fail($sformatf("hits on eight full ways of %0d sets made %0d walk reads", sets, read_log.size() - mark));
    end

    // a ninth page replaces way 1 alone
    for (int i = 0; i < sets; i++) begin
      send(i % 4, 1'b0, ctx, pages[9 * i + 8]);
    end
    wait_idle(6000);
    mark = read_log.size();
    for (int step = 0; step < 9; step++) begin
      if (step != 1) begin
        for (int i = 0; i < sets; i++) begin
          send(i % 4, 1'b0, ctx, pages[9 * i + step] | 48'h0000_0000_0200);
        end
        wait_idle(6000);
      end
    end
    if (read_log.size() != mark) begin
      fail($sformatf("ninth pages replaced ways other than the pseudo-LRU one (%0d walk reads)", read_log.size() - mark));
    end

    // way 1 must miss in every set
    mark = read_log.size();
    for (int i = 0; i < sets; i++) begin
      send(i % 4, 1'b0, ctx, pages[9 * i + 1] | 48'h0000_0000_0300);
    end
    wait_idle(6000);
    for (int i = mark; i < read_log.size(); i++) begin
      seen[read_log[i].address] = 1'b1;
    end
    missing = 0;
    for (int i = 0; i < sets; i++) begin
      va = pages[9 * i + 1];
      if (!seen.exists(model.leaf_address(ctx, va, 1'b0))) begin
        missing++;
        if (missing == 1) begin
          fail($sformatf("bank %0d set %0d: the pseudo-LRU page still hit after its way was replaced",
                         model.bank_of(va), model.set_of(va)));
        end
      end
    end
    latency_low = 2;
    latency_high = 12;
    arready_percent = 80;
    rvalid_percent = 90;
    $display("[%0d] pseudo-LRU victim checked in %0d sets", cycle, sets);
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
    request_t request;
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

    // Start from empty caches, then fill all twelve entries of every port.
    shootdown_queue.push_back(shootdown_word(KIND_ALL, ctx, 48'd0));
    wait_shootdowns();
    pages.delete();
    for (int i = 0; i < 12; i++) begin
      va = table_va(4, 40 + i, 0);
      pages.push_back(va);
      map_random_large(ctx, va, 1'b1);
    end
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, 1'b0, ctx, pages[i] | 48'(p) << 20);
      end
      wait_idle();
    end
    mark = read_log.size();
    for (int p = 0; p < 4; p++) begin
      foreach (pages[i]) begin
        send(p, 1'b1, ctx, pages[i] | 48'h0000_4000 | 48'(p) << 20);
      end
    end
    wait_idle();
    if (read_log.size() != mark) begin
      fail($sformatf("twelve large pages in each port made %0d more walk reads", read_log.size() - mark));
    end

    // remove every entry by a page shootdown inside its page
    foreach (pages[i]) begin
      model.remap(ctx, pages[i], 1'b1, random_leaf(1'b1));
      shootdown_queue.push_back(shootdown_word(KIND_PAGE, ctx, pages[i] | 48'(random32() & 32'h1fff_0000)));
    end
    wait_shootdowns();
    for (int p = 0; p < 4; p++) begin
      foreach (pages[i]) begin
        request = make_request(1'b0, ctx, pages[i] | 48'h0000_8000 | 48'(p) << 20);
        request.strict_new = 1'b1;
        request_queue[p].push_back(request);
      end
    end
    wait_idle();
    $display("[%0d] page shootdowns of twelve large pages checked in every port", cycle);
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

    // Six misses on one large page share a walk, whose answers leave the bank
    // one a cycle. Sweep the shootdown across that train of answers.
    rvalid_percent = 100;
    for (int offset = 0; offset <= 16; offset++) begin
      large_va = table_va(11, 1 + offset, 0);
      map_random_large(7'd4, large_va, 1'b1);
      hold_address = model.leaf_address(7'd4, large_va, 1'b1);
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      for (int i = 0; i < 6; i++) begin
        send(2, 1'(i % 2), 7'd4, large_va | 48'(i * 8 + 8'h40));
      end
      wait_hold();
      wait (request_queue[2].size() == 0 && !presenting[2]);
      wait_cycles(20);
      model.remap(7'd4, large_va, 1'b1, random_leaf(1'b1));
      hold_enable = 1'b0;
      wait_cycles(offset);
      shootdown_queue.push_back(shootdown_word(KIND_PAGE, 7'd4, large_va | 48'h0123_0000));
      wait_shootdowns();
      wait_idle();
      request = make_request(1'b0, 7'd4, large_va | 48'h0040_0000);
      request.strict_new = 1'b1;
      request_queue[2].push_back(request);
      wait_idle();
    end
    rvalid_percent = 90;
    $display("[%0d] shootdowns at 17 offsets across a train of large-page answers checked", cycle);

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
    outcome_t answer;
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
    answer = model.miss_answer(1'b0, 7'd43, table_va(3, 3, 9), 1'b0);
    send_fixed(3, 1'b0, 7'd43, table_va(3, 3, 9), answer, answer, 1);
    wait_idle();
    csr_expect(REG_FAULT_STATUS, 32'hffff_0000, {16'd1 + 16'(answer.logged), 16'd0});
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
    check_register_map();
  endtask

  // register map and responses

  bit [31:0] expected_index;
  bit [47:16] expected_base;
  bit [31:0] expected_fault[3];

  // Predict a read of the idle unit from the model and the values written.
  function automatic bit [31:0] register_expected(bit [11:0] address);
    bit [31:0] valid;
    if (!register_mapped(address)) begin
      return 32'd0;
    end
    case (address[11:2])
      10'h000: return register_id(banks);
      10'h001: return {31'd0, model.walk_enable};
      10'h004: return expected_index;
      10'h005: return {expected_base[31:16], 16'd0};
      10'h006: return {16'd0, expected_base[47:32]};
      10'h008, 10'h009, 10'h00a, 10'h00b: begin
        for (int b = 0; b < 32; b++) begin
          valid[b] = model.context_valid[32 * int'(address[3:2]) + b];
        end
        return valid;
      end
      10'h010: return expected_fault[0];
      10'h011: return expected_fault[1];
      10'h012: return expected_fault[2];
      default: return 32'd0;
    endcase
  endfunction

  // Read every word address, or only those in the table, with bits 1 and 0 varied.
  task automatic expect_registers(bit every_word);
    bit [11:0] address;
    for (int word = 0; word < 1024; word++) begin
      address = {10'(word), 2'(word)};
      if (every_word || register_mapped(address)) begin
        csr_expect(address, 32'hffff_ffff, register_expected(address));
      end
    end
  endtask

  // Hold AR valid from one handshake to the next, so that the reads follow with no idle cycle.
  task automatic csr_read_burst(bit [11:0] addresses[$]);
    bit ar_go;
    int sent;
    int received;
    int slots;
    wait (!csr_read_busy);
    csr_read_busy = 1'b1;
    cfg_slot();
    sent = 0;
    received = 0;
    slots = 0;
    csr_araddr = addresses[0];
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    while (received < addresses.size() && slots < 16 * addresses.size()) begin
      ar_go = csr_arvalid && csr_arready === 1'b1;
      if (csr_rvalid === 1'b1) begin
        if (csr_rresp !== register_response(addresses[received])
            || csr_rdata !== register_expected(addresses[received])) begin
          fail($sformatf("read %0d of a burst, of %03h, answered %08h rresp %0d, expected %08h rresp %0d",
                         received, addresses[received], csr_rdata, csr_rresp,
                         register_expected(addresses[received]), register_response(addresses[received])));
        end
        received++;
      end
      cfg_slot();
      slots++;
      if (ar_go) begin
        sent++;
        csr_arvalid = sent < addresses.size();
        csr_araddr = csr_arvalid ? addresses[sent] : 12'(random32());
      end
    end
    if (received < addresses.size()) begin
      fail($sformatf("burst of %0d reads got %0d answers", addresses.size(), received));
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    csr_read_busy = 1'b0;
  endtask

  // Present the next AW and W as soon as both of the last were taken, with bready high throughout.
  task automatic csr_write_burst(bit [11:0] addresses[$], bit [31:0] values[$]);
    bit aw_go;
    bit w_go;
    int sent;
    int received;
    int slots;
    wait (!csr_write_busy);
    csr_write_busy = 1'b1;
    cfg_slot();
    sent = 0;
    received = 0;
    slots = 0;
    csr_awaddr = addresses[0];
    csr_wdata = values[0];
    csr_wstrb = 4'hf;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    while (received < addresses.size() && slots < 16 * addresses.size()) begin
      aw_go = csr_awvalid && csr_awready === 1'b1;
      w_go = csr_wvalid && csr_wready === 1'b1;
      if (csr_bvalid === 1'b1) begin
        if (csr_bresp !== register_response(addresses[received])) begin
          fail($sformatf("write %0d of a burst, to %03h, answered bresp %0d", received, addresses[received],
                         csr_bresp));
        end
        received++;
      end
      cfg_slot();
      slots++;
      if (aw_go) begin
        csr_awvalid = 1'b0;
      end
      if (w_go) begin
        csr_wvalid = 1'b0;
      end
      if (!csr_awvalid && !csr_wvalid && sent < addresses.size()) begin
        sent++;
        if (sent < addresses.size()) begin
          csr_awaddr = addresses[sent];
          csr_wdata = values[sent];
          csr_awvalid = 1'b1;
          csr_wvalid = 1'b1;
        end
      end
    end
    if (received < addresses.size()) begin
      fail($sformatf("burst of %0d writes got %0d answers", addresses.size(), received));
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_write_busy = 1'b0;
  endtask

  // Start a write and a read lead cfg cycles apart, the write first when lead is positive.
  task automatic csr_pair(bit [11:0] write_address, bit [31:0] value, bit [11:0] read_address, int lead);
    fork
      begin
        if (lead < 0) begin
          wait_cycles(-2 * lead);
        end
        csr_write(write_address, value);
      end
      begin
        if (lead > 0) begin
          wait_cycles(2 * lead);
        end
        csr_expect(read_address, 32'hffff_ffff, register_expected(read_address));
      end
    join
  endtask

  // Hold an unmapped access without its response and assert cfg_rst_n alone, offset cycles after the address was taken.
  task automatic cfg_reset_in_access(bit write, int offset);
    bit [11:0] address;
    bit aw_go;
    bit w_go;
    bit ar_go;
    int slots;
    longint released;
    address = write ? 12'h3a8 : 12'h0fc;
    wait (!csr_write_busy && !csr_read_busy);
    csr_write_busy = 1'b1;
    csr_read_busy = 1'b1;
    cfg_slot();
    csr_awaddr = address;
    csr_wdata = 32'h0000_0003;
    csr_wstrb = 4'hf;
    csr_araddr = address;
    csr_awvalid = write;
    csr_wvalid = write;
    csr_arvalid = !write;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    slots = 0;
    while ((csr_awvalid || csr_wvalid || csr_arvalid) && slots < 64) begin
      aw_go = csr_awvalid && csr_awready === 1'b1;
      w_go = csr_wvalid && csr_wready === 1'b1;
      ar_go = csr_arvalid && csr_arready === 1'b1;
      cfg_slot();
      slots++;
      if (aw_go) begin
        csr_awvalid = 1'b0;
      end
      if (w_go) begin
        csr_wvalid = 1'b0;
      end
      if (ar_go) begin
        csr_arvalid = 1'b0;
      end
    end
    if (slots >= 64) begin
      fail($sformatf("%0s of %03h was not accepted", write ? "write" : "read", address));
    end
    wait_cycles(offset);
    $display("[%0d] cfg reset %0d cycles into an unmapped %0s, response valid %b", cycle, offset,
             write ? "write" : "read", write ? csr_bvalid : csr_rvalid);
    cfg_rst_n = 1'b0;
    wait_cycles(16);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    cfg_rst_n = 1'b1;
    released = cycle;
    csr_write_busy = 1'b0;
    csr_read_busy = 1'b0;
    model.walk_enable = 1'b0;
    for (int c = 0; c < 128; c++) begin
      model.context_valid[c] = 1'b0;
    end
    expected_index = 32'd0;
    expected_base = '0;
    expected_fault = '{32'd0, 32'd0, 32'd0};

    // read data cleared in the first cycle after the reset
    @(negedge core_clk);
    if (csr_rdata !== 32'h0) begin
      fail($sformatf("csr_rdata is %08h in the first cycle after a cfg reset", csr_rdata));
    end

    // unmapped accesses from the first cfg_clk edge on, then ID
    fork
      csr_write(12'h0c8 + 12'(4 * offset), 32'h0000_0003);
      csr_expect(12'h3f0 - 12'(4 * offset), 32'hffff_ffff, 32'h0);
    join
    if (cycle - released > 30) begin
      fail($sformatf("first AXI4-Lite access after the cfg reset took %0d cycles", cycle - released));
    end
    csr_expect(REG_ID, 32'hffff_ffff, register_id(banks));
  endtask

  task automatic check_register_map();
    bit [47:0] va;
    bit [11:0] address;
    bit [11:0] reads[$];
    bit [11:0] writes[$];
    bit [31:0] values[$];

    // a logged fault and known values in the writable registers
    csr_write(REG_FAULT_STATUS, 32'h1);
    va = table_va(6, 7, 8) | 48'h89ab;
    send(0, 1'b0, 7'd50, va);
    wait_idle();
    expected_fault = '{{16'd1, 1'b0, 7'd50, 3'd0, 2'd0, 2'd1, 1'b1}, {va[31:16], 16'd0}, {16'd0, va[47:32]}};
    expected_index = 32'd41;
    expected_base = 32'h5a5a_a5a5;
    csr_write(REG_CTX_INDEX, expected_index);
    csr_write(REG_CTX_BASE_LO, {expected_base[31:16], 16'd0});
    csr_write(REG_CTX_BASE_HI, {16'd0, expected_base[47:32]});
    set_walk_enable(1'b0);

    // every word address read
    expect_registers(1'b1);
    $display("[%0d] register map: 1024 word addresses read", cycle);

    // every unmapped and read-only word written
    // The data is 3 because it would change every writable register, by a read command into CTX_BASE and by
    // clearing the fault log among others, so a write that lands anywhere shows at the next read-back.
    for (int word = 0; word < 1024; word++) begin
      address = {10'(word), 2'(word)};
      if (!register_mapped(address) || register_read_only(address)) begin
        csr_write(address, 32'h0000_0003, 4'(word % 15 + 1), word % 3);
      end
      if (word % 128 == 127) begin
        expect_registers(1'b0);
      end
    end
    $display("[%0d] register map: unmapped and read-only words written", cycle);

    // strobes of 0 to unmapped words
    for (int order = 0; order < 3; order++) begin
      csr_write(12'h00c + 12'(order), 32'h0000_0003, 4'h0, order);
      csr_write(12'hffc - 12'(4 * order), 32'hffff_ffff, 4'h0, order);
    end
    expect_registers(1'b0);

    // back-to-back reads beside back-to-back writes, mapped and unmapped mixed
    writes = '{12'h00c, REG_CTX_INDEX, 12'h030, REG_CTX_BASE_LO, 12'hffc, REG_ID, 12'h04c, REG_CTX_BASE_HI,
               12'h03c, REG_FAULT_VA_LO, 12'h800, REG_CTRL};
    values = '{32'h3, 32'd40, 32'h3, 32'h1234_0000, 32'h3, 32'h3, 32'h3, 32'h0000_4321,
               32'h3, 32'h3, 32'h3, 32'h0};
    reads = '{REG_ID, 12'h00c, REG_CTX_VALID0, 12'h030, REG_FAULT_VA_HI, 12'h04d, REG_STATUS, 12'hffc,
              REG_CTX_CMD, 12'h03e, REG_FAULT_STATUS, 12'h400, REG_CTX_VALID0 + 12'd12, 12'h00f};
    fork
      csr_write_burst(writes, values);
      csr_read_burst(reads);
    join
    expected_index = 32'd40;
    expected_base = 32'h4321_1234;
    expect_registers(1'b0);
    $display("[%0d] register map: back-to-back transfers checked", cycle);

    // a read and a write in flight together, one mapped and one not, in either order
    for (int lead = -2; lead <= 2; lead++) begin
      csr_pair(12'h050 + 12'(4 * (lead + 2)), 32'h0000_0003, REG_CTX_INDEX, lead);
      csr_pair(REG_CTX_INDEX, lead % 2 == 0 ? 32'd40 : 32'd41, 12'h0a0 + 12'(4 * (lead + 2)), lead);
      expected_index = lead % 2 == 0 ? 32'd40 : 32'd41;
      csr_pair(REG_ID, 32'h0000_0003, 12'h3fc, lead);
    end
    expect_registers(1'b0);
    $display("[%0d] register map: reads and writes in flight together checked", cycle);

    // cfg reset alone in an unmapped access
    for (int offset = 0; offset < 4; offset++) begin
      cfg_reset_in_access(1'b0, offset);
      cfg_reset_in_access(1'b1, offset);
    end
    expect_registers(1'b0);
    $display("[%0d] register map: cfg resets in unmapped accesses checked", cycle);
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

  // directed cases

  typedef struct {
    bit shootdown;
    bit [1:0] kind;
    int port;
    bit [6:0] ctx;
    bit [47:0] va;
    bit walk;
    string label;
  } case_step_t;

  string case_name;
  case_step_t case_steps[$];
  bit case_waiting = 1'b0;
  int case_port;
  string case_label;
  outcome_t case_expected;

  // Check a case's answer at its transfer, so that its own message comes ahead of the scoreboard's.
  always @(posedge core_clk) begin
    logic [57:0] word;
    if (case_waiting && core_rst_n === 1'b1 && response_transfer[case_port]) begin
      case_waiting = 1'b0;
      word = response_word[case_port];
      if (!outcome_match(case_expected, word[57:56], word[47:40], word[39:0])) begin
        fail($sformatf("%s: %s: got %s, expected %s", case_name, case_label,
                       outcome_text(word[57:56], word[47:40], word[39:0]),
                       outcome_text(case_expected.status, case_expected.peer, case_expected.pa)));
      end
    end
  end

  // Find the n-th page of one bank and set under one level-2 entry.
  function automatic bit [47:0] set_va(int level1, int level2, int bank, int set, int number);
    bit [47:0] va;
    int found;
    found = 0;
    for (int index = 0; index < 8192; index++) begin
      va = table_va(level1, level2, index);
      if (model.bank_of(va) == bank && model.set_of(va) == set) begin
        if (found == number) begin
          return va;
        end
        found++;
      end
    end
    fail($sformatf("%s: no page %0d in bank %0d set %0d", case_name, number, bank, set));
    return va;
  endfunction

  // queue a lookup or a shootdown
  function automatic void step_lookup(int port, bit [6:0] ctx, bit [47:0] va, bit walk, string label);
    case_step_t step;
    step.shootdown = 1'b0;
    step.kind = KIND_ALL;
    step.port = port;
    step.ctx = ctx;
    step.va = va;
    step.walk = walk;
    step.label = label;
    case_steps.push_back(step);
  endfunction

  function automatic void step_shootdown(bit [1:0] kind, bit [6:0] ctx, bit [47:0] va);
    case_step_t step;
    step.shootdown = 1'b1;
    step.kind = kind;
    step.port = 0;
    step.ctx = ctx;
    step.va = va;
    step.walk = 1'b0;
    step.label = "";
    case_steps.push_back(step);
  endfunction

  // Run the queued steps one at a time, with a walk or a hit expected of each lookup.
  task automatic run_steps();
    case_step_t step;
    bit [47:0] leaf;
    int leaf_reads;
    int mark;
    while (case_steps.size() > 0) begin
      step = case_steps.pop_front();

      // shoot down and wait for the acknowledge
      if (step.shootdown) begin
        shootdown_queue.push_back(shootdown_word(step.kind, step.ctx, step.va));
        wait_shootdowns();
        continue;
      end

      // program a context before its first lookup
      if (!model.context_valid[step.ctx]) begin
        program_context(step.ctx);
      end

      // send the request alone
      leaf = model.leaf_address(step.ctx, step.va, 1'b0);
      leaf_reads = reads_of(leaf);
      mark = read_log.size();
      case_expected = model.translate(1'b0, step.ctx, step.va);
      case_port = step.port;
      case_label = step.label;
      case_waiting = 1'b1;
      send(step.port, 1'b0, step.ctx, step.va);
      wait_idle();

      // check the walk
      if (case_waiting) begin
        fail($sformatf("%s: %s: no answer on port %0d", case_name, step.label, step.port));
        case_waiting = 1'b0;
      end
      if (step.walk && reads_of(leaf) != leaf_reads + 1) begin
        fail($sformatf("%s: %s: leaf %012h read %0d times, expected once", case_name, step.label, leaf,
                       reads_of(leaf) - leaf_reads));
      end
      if (!step.walk && read_log.size() != mark) begin
        fail($sformatf("%s: %s: expected a hit, but the walk master made %0d reads", case_name, step.label,
                       read_log.size() - mark));
      end
    end
  endtask

  // stale way after a page shootdown
  task automatic case_stale_way();
    bit [6:0] ctx;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] target;
    ctx = 7'd30;
    first = set_va(40, 1, 0, 5, 0);
    second = set_va(40, 1, 0, 5, 1);
    target = set_va(40, 1, 0, 5, 2);
    map_random(ctx, first, 1'b1);
    map_random(ctx, second, 1'b1);
    map_random(ctx, target, 1'b0);

    // fill ways 0 to 2 of bank 0 set 5
    step_lookup(0, ctx, first, 1'b1, "fill way 0");
    step_lookup(0, ctx, second, 1'b1, "fill way 1");
    step_lookup(0, ctx, target, 1'b1, "fill way 2 with P");
    step_lookup(1, ctx, target, 1'b0, "P hits before the shootdown");

    // free way 1 below P
    step_shootdown(KIND_PAGE, ctx, second);
    step_lookup(2, ctx, first, 1'b0, "way 0 survives");
    step_lookup(3, ctx, target, 1'b0, "P survives");

    // shoot P down and remap it
    step_shootdown(KIND_PAGE, ctx, target);
    run_steps();
    map_random(ctx, target, 1'b1);

    // The refill takes way 1, the lowest invalid way, so the stale copy in way 2 stays in the SRAM.
    step_lookup(1, ctx, target, 1'b1, "P walks to its new frame");
    step_lookup(2, ctx, target, 1'b0, "P hits its new frame");
    step_lookup(3, ctx, first, 1'b0, "way 0 still hits");
    step_lookup(0, ctx, second, 1'b1, "shot page walks again");
    step_lookup(0, ctx, target, 1'b0, "P hits once more");
    run_steps();
  endtask

  // context shootdown within one half
  task automatic case_context_half();
    bit [6:0] shot;
    bit [6:0] kept;
    bit [47:0] first;
    bit [47:0] third;
    shot = 7'd31;
    kept = 7'd32;
    first = set_va(40, 1, 1, 12, 0);
    third = set_va(40, 1, 1, 12, 1);
    map_random(shot, first, 1'b1);
    map_random(kept, first, 1'b1);
    map_random(shot, third, 1'b1);

    // Fill way 1 with the same VA in the other context, so only the context tells the ways apart.
    step_lookup(0, shot, first, 1'b1, "fill way 0, shot context");
    step_lookup(0, kept, first, 1'b1, "fill way 1, kept context");
    step_lookup(0, shot, third, 1'b1, "fill way 2, shot context");
    step_lookup(1, shot, first, 1'b0, "way 0 hits");
    step_lookup(2, kept, first, 1'b0, "way 1 hits");
    step_lookup(3, shot, third, 1'b0, "way 2 hits");

    // shoot the context down and remap its pages
    step_shootdown(KIND_CONTEXT, shot, 48'd0);
    run_steps();
    map_random(shot, first, 1'b1);
    map_random(shot, third, 1'b1);

    // check each way
    step_lookup(1, kept, first, 1'b0, "kept context still hits");
    step_lookup(2, shot, first, 1'b1, "way 0 walks again");
    step_lookup(3, shot, third, 1'b1, "way 2 walks again");
    step_lookup(0, kept, first, 1'b0, "kept context hits after the refills");
    step_lookup(1, shot, first, 1'b0, "way 0 hits its new frame");
    step_lookup(2, shot, third, 1'b0, "way 2 hits its new frame");
    run_steps();
  endtask

  // page shootdown on VA[33]
  task automatic case_shootdown_va33();
    bit [6:0] ctx;
    bit [47:0] shot;
    bit [47:0] kept;
    ctx = 7'd33;
    shot = set_va(40, 17, 0, 21, 0);
    kept = set_va(40, 1, 0, 21, 0);
    map_random(ctx, shot, 1'b1);
    map_random(ctx, kept, 1'b1);

    // fill two ways of bank 0 set 21 with pages that differ only in VA[33]
    step_lookup(0, ctx, shot, 1'b1, "fill VA[33] set");
    step_lookup(1, ctx, kept, 1'b1, "fill VA[33] clear");
    step_lookup(2, ctx, shot, 1'b0, "VA[33] set hits");
    step_lookup(3, ctx, kept, 1'b0, "VA[33] clear hits");
    run_steps();

    // remap the page with VA[33] set and shoot it down
    model.remap(ctx, shot, 1'b0, random_leaf(1'b1));
    step_shootdown(KIND_PAGE, ctx, shot);
    step_lookup(0, ctx, shot, 1'b1, "VA[33] set walks to its new frame");
    step_lookup(1, ctx, kept, 1'b0, "VA[33] clear survives");
    step_lookup(2, ctx, shot, 1'b0, "VA[33] set hits its new frame");
    run_steps();
  endtask

  // tag bit VA[41] in way 7
  task automatic case_way7_tag();
    bit [6:0] ctx;
    bit [47:0] fill[7];
    bit [47:0] high;
    bit [47:0] low;
    ctx = 7'd34;
    for (int way = 0; way < 7; way++) begin
      fill[way] = set_va(40, 1, 0, 9, way);
      map_random(ctx, fill[way], 1'b1);
    end
    high = set_va(40, 4096 + 1, 0, 9, 7);
    low = set_va(40, 1, 0, 9, 7);
    map_random(ctx, high, 1'b1);
    map_random(ctx, low, 1'b0);

    // fill ways 0 to 7 of bank 0 set 9
    for (int way = 0; way < 7; way++) begin
      step_lookup(way % 4, ctx, fill[way], 1'b1, $sformatf("fill way %0d", way));
    end
    step_lookup(3, ctx, high, 1'b1, "fill way 7 with VA[41] set");

    // The two pages differ only in VA[41], so each must keep its own way.
    step_lookup(1, ctx, high, 1'b0, "VA[41] set hits way 7");
    step_lookup(2, ctx, low, 1'b1, "VA[41] clear walks");
    step_lookup(0, ctx, high, 1'b0, "VA[41] set still hits");
    step_lookup(3, ctx, low, 1'b0, "VA[41] clear hits its own way");
    run_steps();
  endtask

  // pseudo-LRU after a refill into a freed way
  task automatic case_refill_lru();
    bit [6:0] ctx;
    bit [47:0] pages[10];
    ctx = 7'd35;
    for (int i = 0; i < 10; i++) begin
      pages[i] = set_va(40, 1, 1, 118, i);
      map_random(ctx, pages[i], 1'b1);
    end

    // fill ways 0 to 7 of bank 1 set 118
    for (int way = 0; way < 8; way++) begin
      step_lookup(way % 4, ctx, pages[way], 1'b1, $sformatf("fill way %0d", way));
    end

    // Hit ways 0 to 7 in order, so that every tree node points towards way 0 whatever the run left in the set.
    for (int way = 0; way < 8; way++) begin
      step_lookup(way % 4, ctx, pages[way], 1'b0, $sformatf("way %0d hits", way));
    end

    // The refill of way 0 turns the tree towards way 4, so the next refill must evict way 4 and keep way 0.
    step_shootdown(KIND_PAGE, ctx, pages[0]);
    step_lookup(1, ctx, pages[8], 1'b1, "refill way 0");
    step_lookup(2, ctx, pages[9], 1'b1, "refill evicts way 4");
    step_lookup(3, ctx, pages[8], 1'b0, "refilled way 0 still hits");
    step_lookup(0, ctx, pages[5], 1'b0, "way 5 still hits");
    step_lookup(1, ctx, pages[4], 1'b1, "evicted way 4 walks");
    run_steps();
  endtask

  // walk-cache pointers after a shootdown
  task automatic case_walk_cache();
    bit [6:0] ctx;
    bit [47:0] pages[4];
    bit [47:0] pointer_address;
    int level1;
    ctx = 7'd36;
    level1 = 3;

    // Give the four regions VA[36:29] equal to {VA[47:42], 2'b11}, so that their level-2 pointers and the shared
    // level-1 pointer fall in one walk-cache set and fill all of its ways.
    for (int i = 0; i < 4; i++) begin
      pages[i] = table_va(level1, 256 * (i + 1) + 4 * level1 + 3, i);
      map_random(ctx, pages[i], 1'b1);
      step_lookup(i, ctx, pages[i], 1'b1, $sformatf("walk region %0d", i));
    end
    step_shootdown(KIND_CONTEXT, ctx, 48'd0);
    run_steps();

    // move each region to a new level-3 table
    for (int i = 0; i < 4; i++) begin
      pointer_address = model.descriptor_address(2, model.table_at(ctx, pages[i], 2), pages[i]);
      model.write_word(pointer_address, model.pointer(model.new_table()));
      map_random(ctx, pages[i], 1'b1);
    end

    // check that every walk reads the new pointers
    for (int i = 0; i < 4; i++) begin
      step_lookup(3 - i, ctx, pages[i], 1'b1, $sformatf("region %0d walks its new table", i));
    end
    for (int i = 0; i < 4; i++) begin
      step_lookup(i, ctx, pages[i], 1'b0, $sformatf("region %0d hits its new frame", i));
    end
    run_steps();
  endtask

  // sixteen response slots a port
  task automatic case_slots();
    localparam int SLOTS = 16;
    localparam int TOTAL = 20;
    bit [6:0] ctx;
    bit [47:0] pages[4];
    longint accepted_before[4];
    ctx = 7'd37;

    // fill one page for each port
    for (int p = 0; p < 4; p++) begin
      pages[p] = bank_va(40, 1, p % banks, p / banks);
      map_random(ctx, pages[p], 1'b1);
      step_lookup(p, ctx, pages[p], 1'b1, $sformatf("fill the page of port %0d", p));
    end
    run_steps();

    // hold the responses back and offer more requests than slots
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 0;
      accepted_before[p] = accepted_count[p];
      for (int i = 0; i < TOTAL; i++) begin
        send(p, 1'b0, ctx, pages[p] | 48'(8 * i));
      end
    end
    wait_cycles(150);
    for (int p = 0; p < 4; p++) begin
      if (accepted_count[p] - accepted_before[p] != SLOTS) begin
        fail($sformatf("%s: port %0d took %0d requests with its responses held, expected %0d", case_name, p,
                       accepted_count[p] - accepted_before[p], SLOTS));
      end
    end

    // release the responses
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (accepted_count[p] - accepted_before[p] != TOTAL) begin
        fail($sformatf("%s: port %0d took %0d of %0d requests after its responses were released", case_name, p,
                       accepted_count[p] - accepted_before[p], TOTAL));
      end
    end
  endtask

  // hit under seven misses of its bank

  // Allow two cycles over the 7-cycle hit. The bank's ready is a register,
  // so with one miss-queue entry free it can be low in the cycle in which H
  // reaches the crossbar, and one more cycle is kept as margin.
  localparam int HIT_UNDER_MISSES_BOUND = 9;

  task automatic case_hit_under_misses();
    bit [6:0] ctx;
    bit [47:0] hit_page;
    bit [47:0] misses[7];
    longint answered_before[4];
    longint accepted_before;
    int mark;
    int waited;
    bit answered;
    ctx = 7'd24;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end
    if (!model.walk_enable) begin
      set_walk_enable(1'b1);
    end
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
    end
    arready_percent = 100;

    // cache H in bank 0 set 40 from port 3
    hit_page = set_va(46, 1, 0, 40, 0);
    map_random(ctx, hit_page, 1'b1);
    step_lookup(3, ctx, hit_page, 1'b1, "H walks and is cached");
    run_steps();

    // Send seven misses to bank 0, sets 10 to 16, each in its own 512 MB
    // region so that every one walks, and hold every walk read.
    for (int i = 0; i < 7; i++) begin
      misses[i] = set_va(47 + i, 1, 0, 10 + i, 0);
      map_random(ctx, misses[i], 1'b1);
    end
    hold_all = 1'b1;
    mark = read_log.size();
    for (int i = 0; i < 7; i++) begin
      send(i % 3, 1'b0, ctx, misses[i]);
    end
    waited = 0;
    while (read_log.size() - mark < 7 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (read_log.size() - mark != 7) begin
      fail($sformatf("%s: %0d of the seven misses of bank 0 issued a walk read", case_name, read_log.size() - mark));
    end
    for (int p = 0; p < 4; p++) begin
      answered_before[p] = answered_count[p];
    end
    wait_cycles(20);
    $display("[%0d] %s: seven misses of bank 0 hold their walks", cycle, case_name);

    // H again from port 3
    latency_max = 0;
    latency_count = 0;
    accepted_before = accepted_count[3];
    send_measured(3, 1'b0, ctx, hit_page | 48'h0000_0000_0440);
    waited = 0;
    while (answered_count[3] == answered_before[3] && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    answered = answered_count[3] != answered_before[3];
    if (accepted_count[3] == accepted_before) begin
      fail($sformatf("%s: port 3 did not take the request to H", case_name));
    end else if (!answered) begin
      fail($sformatf("%s: H not answered within %0d cycles while seven misses of bank 0 wait, bound %0d",
                     case_name, waited, HIT_UNDER_MISSES_BOUND));
    end else if (latency_max > HIT_UNDER_MISSES_BOUND) begin
      fail($sformatf("%s: H answered in %0d cycles while seven misses of bank 0 wait, bound %0d", case_name,
                     latency_max, HIT_UNDER_MISSES_BOUND));
    end

    // the seven walks are still held and their misses unanswered
    if (answered) begin
      if (read_log.size() - mark != 7 || open_reads.size() != 7
          || answered_count[0] != answered_before[0] || answered_count[1] != answered_before[1]
          || answered_count[2] != answered_before[2]) begin
        fail($sformatf("%s: the seven walks were not all held when H was answered (%0d reads, %0d open)",
                       case_name, read_log.size() - mark, open_reads.size()));
      end
      $display("[%0d] %s: H answered in %0d cycles with seven walks of its bank held", cycle, case_name,
               latency_max);
    end

    // release the walks
    hold_all = 1'b0;
    wait_idle();
    if (!answered) begin
      $display("[%0d] %s: H answered in %0d cycles, after the walks were released", cycle, case_name, latency_max);
    end
    arready_percent = 80;
  endtask

  // hit rate under held misses

  // A grant keeps a miss-queue entry reserved for four cycles: in its own
  // cycle through the high ready, then at E3, E4 and E5 through the request
  // and stage valid bits. With F = 8 - k entries free and hits offered in
  // every cycle, the registered ready of cycle t + 1 is high only while the
  // grants of cycles t - 3 to t number fewer than F. For k up to 3 (F of 5 or
  // more) that always holds, so the bank takes one hit a cycle. For F below 5
  // the bank takes F hits in a row, then nothing until the first of them has
  // left E5, and the grant of cycle t + 1 repeats that of cycle t - 4. That is
  // F hits in every 5 cycles: 0.8, 0.6, 0.4 and 0.2 a cycle for k = 4 to 7.
  // Every hit answers a fixed 5 cycles after its grant while no response waits,
  // so the answers keep that pattern, and a window of whole periods holds an
  // exact count.
  localparam int RATE_HITS = 200;
  localparam int RATE_SKIP = 25;
  localparam int RATE_WINDOW = 150;
  localparam real RATE_TOLERANCE = 0.02;

  function automatic int rate_expected_count(int held);
    int free;
    free = 8 - held;
    return RATE_WINDOW * (free < 5 ? free : 5) / 5;
  endfunction

  task automatic case_hit_rate();
    bit [6:0] ctx;
    bit [47:0] hit_pages[8];
    bit [47:0] misses[$];
    int held_counts[6] = '{0, 3, 4, 5, 6, 7};
    int held;
    int level1;
    int mark;
    int waited;
    int limit;
    int window_count;
    longint window_start;
    longint answered_before[4];
    real derived;
    real measured;
    ctx = 7'd25;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end
    if (!model.walk_enable) begin
      set_walk_enable(1'b1);
    end
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
    end
    arready_percent = 100;

    // cache eight pages of bank 0, sets 60 to 67
    for (int i = 0; i < 8; i++) begin
      hit_pages[i] = set_va(4, 1, 0, 60 + i, 0);
      map_random(ctx, hit_pages[i], 1'b1);
      send(i % 4, 1'b0, ctx, hit_pages[i]);
    end
    wait_idle();

    level1 = 8;
    foreach (held_counts[round]) begin
      held = held_counts[round];

      // Hold k misses of bank 0, each in its own 512 MB region so that each
      // walks alone and issues one read.
      misses.delete();
      for (int i = 0; i < held; i++) begin
        misses.push_back(set_va(level1, 1, 0, 10 + i, 0));
        map_random(ctx, misses[i], 1'b1);
        level1++;
      end
      hold_all = 1'b1;
      mark = read_log.size();
      for (int p = 0; p < 4; p++) begin
        answered_before[p] = answered_count[p];
      end
      foreach (misses[i]) begin
        send(i % 3, 1'b0, ctx, misses[i]);
      end
      waited = 0;
      while (read_log.size() - mark < held && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (read_log.size() - mark != held) begin
        fail($sformatf("%s: %0d of %0d misses of bank 0 issued a walk read", case_name, read_log.size() - mark,
                       held));
      end
      wait_cycles(20);

      // stream hits to the cached pages from every port
      rate_answers.delete();
      rate_recording = 1'b1;
      for (int i = 0; i < RATE_HITS; i++) begin
        send_measured(i % 4, 1'b0, ctx, hit_pages[i % 8] | 48'(8 * i));
      end
      limit = RATE_HITS * 5 + 200;
      waited = 0;
      while (rate_answers.size() < RATE_HITS && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      rate_recording = 1'b0;

      // the misses are still held
      if (read_log.size() - mark != held || open_reads.size() != held
          || answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3]
             != answered_before[0] + answered_before[1] + answered_before[2] + answered_before[3]
                + longint'(rate_answers.size())) begin
        fail($sformatf("%s: the %0d misses of bank 0 were not all held during the stream (%0d reads, %0d open)",
                       case_name, held, read_log.size() - mark, open_reads.size()));
      end

      // compare the rate with the derived one
      derived = held <= 3 ? 1.0 : real'(8 - held) / 5.0;
      if (rate_answers.size() < 2) begin
        measured = real'(rate_answers.size()) / real'(limit);
        window_count = rate_answers.size();
      end else begin
        measured = real'(rate_answers.size() - 1) / real'(rate_answers[$] - rate_answers[0]);
        window_start = rate_answers[0] + RATE_SKIP;
        window_count = 0;
        foreach (rate_answers[i]) begin
          if (rate_answers[i] >= window_start && rate_answers[i] < window_start + RATE_WINDOW) begin
            window_count++;
          end
        end
      end
      $display("[%0d] %s: hit rate with %0d misses held: %0.3f a cycle, derived %0.2f (%0d hits answered, %0d in %0d cycles)",
               cycle, case_name, held, measured, derived, rate_answers.size(), window_count, RATE_WINDOW);
      if (rate_answers.size() < RATE_HITS) begin
        fail($sformatf("%s: %0d of %0d hits answered in %0d cycles with %0d misses of bank 0 held", case_name,
                       rate_answers.size(), RATE_HITS, limit, held));
      end else if (measured < derived - RATE_TOLERANCE || measured > derived + RATE_TOLERANCE) begin
        fail($sformatf("%s: hit rate %0.3f a cycle with %0d misses of bank 0 held, derived %0.2f", case_name,
                       measured, held, derived));
      end
      if (window_count != rate_expected_count(held)) begin
        fail($sformatf("%s: %0d hits answered in %0d cycles with %0d misses of bank 0 held, derived %0d", case_name,
                       window_count, RATE_WINDOW, held, rate_expected_count(held)));
      end

      // release the walks
      hold_all = 1'b0;
      wait_idle();
    end
    arready_percent = 80;
  endtask

  // walk enable falling with walks held

  // A walk may issue its first read at most this many cycles after the walk
  // enable falls. CTRL loads at the cfg_clk edge that raises bvalid, at least
  // one cfg_clk cycle before the write's response, which leaves room for a
  // register on the way to the walker and for the registered ARVALID.
  localparam int WALK_ENABLE_BOUND = 4;

  // Return the edge of the first walk read of a path taken since mark, or -1.
  function automatic longint first_walk_read(bit [47:0] path[$], int mark);
    for (int i = mark; i < read_log.size(); i++) begin
      foreach (path[k]) begin
        if (read_log[i].address == path[k]) begin
          return read_log[i].taken;
        end
      end
    end
    return -1;
  endfunction

  // Check a recorded answer against the model and return the log count it adds.
  function automatic int check_enable_answer(bit [6:0] ctx, bit [47:0] va, bit started, string label);
    outcome_t expected;
    logic [57:0] word;
    expected = model.miss_answer(1'b0, ctx, va, started);
    if (!recorded_answer.exists({ctx, va})) begin
      fail($sformatf("%s: %s: no answer for page %012h", case_name, label, va));
      return 0;
    end
    word = recorded_answer[{ctx, va}];
    if (!outcome_match(expected, word[57:56], word[47:40], word[39:0])) begin
      fail($sformatf("%s: %s: %s miss on %012h got %s, expected %s", case_name, label,
                     started ? "walking" : "waiting", va, outcome_text(word[57:56], word[47:40], word[39:0]),
                     outcome_text(expected.status, expected.peer, expected.pa)));
    end
    return int'(expected.logged);
  endfunction

  // Twelve misses against eight walkers, with every walk read held, and the
  // enable cleared by a CTRL write or by a cfg reset.
  task automatic walk_enable_held(bit [6:0] ctx, bit by_reset, int level1);
    bit [47:0] pages[14];
    bit [47:0] paths[14][$];
    longint first[14];
    bit started;
    longint fall;
    string label;
    int issued;
    int waited;
    int walking;
    int waiting;
    int logged;
    int faults;
    int mark;
    label = by_reset ? "cfg reset" : "CTRL write";
    arready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
    end

    // twelve pages, each under its own level-1 entry, so that no two walks share a read
    for (int i = 0; i < 12; i++) begin
      pages[i] = bank_va(level1 + i, 1, i % banks, i);
      map_random(ctx, pages[i], 1'b1);
      void'(model.translate(1'b0, ctx, pages[i]));
      paths[i] = model.reads;
    end
    csr_write(REG_FAULT_STATUS, 32'h1);

    // three misses on each port, all reads held
    hold_all = 1'b1;
    recorded_answer.delete();
    answer_recording = 1'b1;
    mark = read_log.size();
    for (int i = 0; i < 12; i++) begin
      send_fixed(i % 4, 1'b0, ctx, pages[i], model.translate(1'b0, ctx, pages[i]), translation_fault(), 2);
    end
    waited = 0;
    while (read_log.size() - mark < 8 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
    issued = 0;
    walking = -1;
    waiting = -1;
    for (int i = 0; i < 12; i++) begin
      first[i] = first_walk_read(paths[i], mark);
      if (first[i] >= 0) begin
        issued++;
        walking = walking < 0 ? i : walking;
      end else begin
        waiting = waiting < 0 ? i : waiting;
      end
    end
    if (issued != 8 || read_log.size() - mark != 8) begin
      fail($sformatf("%s: %s: %0d walks issued %0d reads for twelve misses, expected 8 first reads", case_name,
                     label, issued, read_log.size() - mark));
    end

    // a second miss joins a walking page and a waiting one
    walking = walking < 0 ? 0 : walking;
    waiting = waiting < 0 ? 11 : waiting;
    pages[12] = pages[walking] | 48'h0000_0000_0a80;
    pages[13] = pages[waiting] | 48'h0000_0000_0a80;
    paths[12] = paths[walking];
    paths[13] = paths[waiting];
    for (int i = 12; i < 14; i++) begin
      send_fixed(i % 4, 1'b0, ctx, pages[i], model.translate(1'b0, ctx, pages[i]), translation_fault(), 2);
    end
    wait_cycles(20);

    // clear the enable
    if (by_reset) begin
      wait (!csr_write_busy && !csr_read_busy);
      @(negedge core_clk);
      cfg_rst_n = 1'b0;

      // The registers are in reset from the fourth cfg_clk edge after the pin falls.
      fall = cycle + 8;
      wait_cycles(16);
      cfg_rst_n = 1'b1;
      model.walk_enable = 1'b0;
      for (int c = 0; c < 128; c++) begin
        model.context_valid[c] = 1'b0;
      end

      // A walk that started now would find a valid context.
      program_context(ctx);
    end else begin
      set_walk_enable(1'b0);
      fall = cycle;
    end
    $display("[%0d] %s: %s: %0d walks held, walk enable cleared at edge %0d", cycle, case_name, label, issued, fall);

    // release the reads 100 cycles later
    wait_cycles(int'(fall + 100 - cycle));
    hold_all = 1'b0;
    wait_idle();
    answer_recording = 1'b0;

    // no first read after the enable fell, and the waiting misses fault unlogged
    logged = 0;
    faults = 0;
    for (int i = 0; i < 14; i++) begin
      first[i] = first_walk_read(paths[i], mark);
      if (i < 12 && first[i] > fall + WALK_ENABLE_BOUND) begin
        fail($sformatf("%s: %s: page %012h issued its first walk read at %0d, %0d cycles after the walk enable fell",
                       case_name, label, pages[i], first[i], first[i] - fall));
      end
      started = first[i] >= 0 && first[i] <= fall + WALK_ENABLE_BOUND;
      faults += int'(!started);
      logged += check_enable_answer(ctx, pages[i], started, label);
    end
    csr_expect(REG_FAULT_STATUS, 32'hffff_0001, {16'(logged), 15'd0, logged != 0});
    $display("[%0d] %s: %s: %0d misses expected to walk, %0d to fault, %0d to be logged", cycle,
             case_name, label, 14 - faults, faults, logged);
    arready_percent = 80;
  endtask

  // Sweep the CTRL write across the start of one walk, from a miss that
  // walks well before the enable falls to one that meets it at allocation.
  task automatic walk_enable_sweep(bit [6:0] ctx, int level1);
    bit [47:0] page;
    bit [47:0] path[$];
    longint fall;
    longint first;
    bit started;
    string label;
    int walked;
    int logged;
    int mark;
    latency_low = 2;
    latency_high = 2;
    arready_percent = 100;
    rvalid_percent = 100;
    csr_write(REG_FAULT_STATUS, 32'h1);
    walked = 0;
    logged = 0;
    for (int offset = -24; offset <= 2; offset++) begin
      page = bank_va(level1, 1, (offset + 24) % banks, offset + 24);
      map_random(ctx, page, 1'b1);
      void'(model.translate(1'b0, ctx, page));
      path = model.reads;
      set_walk_enable(1'b1);
      recorded_answer.delete();
      answer_recording = 1'b1;
      mark = read_log.size();

      // send the miss offset cycles after the write starts
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          set_walk_enable(1'b0);
          fall = cycle;
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          send_fixed((offset + 24) % 4, 1'b0, ctx, page, model.translate(1'b0, ctx, page), translation_fault(), 2);
        end
      join
      wait_idle();
      answer_recording = 1'b0;
      label = $sformatf("miss at %0d cycles from the start of the CTRL write", offset);
      first = first_walk_read(path, mark);
      if (first > fall + WALK_ENABLE_BOUND) begin
        fail($sformatf("%s: %s: first walk read %0d cycles after the walk enable fell", case_name, label,
                       first - fall));
      end
      started = first >= 0 && first <= fall + WALK_ENABLE_BOUND;
      walked += int'(started);
      logged += check_enable_answer(ctx, page, started, label);
    end
    csr_expect(REG_FAULT_STATUS, 32'hffff_0001, {16'(logged), 15'd0, logged != 0});
    $display("[%0d] %s: CTRL write swept across the start of a walk at 27 offsets, %0d walked", cycle, case_name,
             walked);
    latency_low = 2;
    latency_high = 12;
    arready_percent = 80;
    rvalid_percent = 90;
  endtask

  task automatic case_walk_enable();
    bit [6:0] ctx;
    ctx = 7'd21;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end
    if (!model.walk_enable) begin
      set_walk_enable(1'b1);
    end
    walk_enable_held(ctx, 1'b0, 20);
    walk_enable_sweep(ctx, 40);

    // empty the walk cache and start again by a cfg reset
    shootdown_queue.push_back(shootdown_word(KIND_ALL, 7'd0, 48'd0));
    wait_shootdowns();
    set_walk_enable(1'b1);
    walk_enable_held(ctx, 1'b1, 44);
    set_walk_enable(1'b1);
  endtask

  // survivor cases

  // Sign-off takes twelve runs at most, so the survivor cases run alone
  // (+test=directed) or after another run (+directed), with a watchdog of
  // their own counted from the first of them. At two banks each case takes
  // its bank modulo two.
  localparam int DIRECTED_CYCLES = 30000;
  bit directed_started = 1'b0;

  task automatic test_directed();
    start();
  endtask

  function automatic void directed_watchdog();
    if (!directed_started) begin
      directed_started = 1'b1;
      watchdog_cycles = cycle + DIRECTED_CYCLES;
      $display("[%0d] survivor cases: watchdog at cycle %0d", cycle, watchdog_cycles);
    end
  endfunction

  // expected answers of requests in flight together, by context and VA
  outcome_t directed_answer[bit [54:0]];
  string directed_label[bit [54:0]];

  function automatic void send_expected(int port, bit write, bit [6:0] ctx, bit [47:0] va, string label);
    directed_answer[{ctx, va}] = model.translate(write, ctx, va);
    directed_label[{ctx, va}] = label;
    send(port, write, ctx, va);
  endfunction

  always @(posedge core_clk) begin
    logic [57:0] word;
    bit [54:0] key;
    for (int p = 0; p < 4; p++) begin
      if (directed_answer.size() > 0 && core_rst_n === 1'b1 && response_transfer[p]) begin
        word = response_word[p];
        foreach (outstanding[p][i]) begin
          key = outstanding[p][i].request.word[54:0];
          if (outstanding[p][i].request.word[62:55] == word[55:48] && directed_answer.exists(key)) begin
            if (!outcome_match(directed_answer[key], word[57:56], word[47:40], word[39:0])) begin
              fail($sformatf("%s: %s: got %s, expected %s", case_name, directed_label[key],
                             outcome_text(word[57:56], word[47:40], word[39:0]),
                             outcome_text(directed_answer[key].status, directed_answer[key].peer,
                                          directed_answer[key].pa)));
            end
            directed_answer.delete(key);
            directed_label.delete(key);
          end
        end
      end
    end
  end

  function automatic void check_answers();
    foreach (directed_answer[key]) begin
      fail($sformatf("%s: %s: no answer", case_name, directed_label[key]));
    end
    directed_answer.delete();
    directed_label.delete();
  endfunction

  function automatic void check_leaf_reads(bit [47:0] leaf, int earlier, string label);
    if (reads_of(leaf) != earlier + 1) begin
      fail($sformatf("%s: %s: leaf %012h read %0d times, expected once", case_name, label, leaf,
                     reads_of(leaf) - earlier));
    end
  endfunction

  // pseudo-LRU of one set, kept as the specification states it
  typedef struct {
    bit [47:0] page[8];
    bit filled[8];
    bit [6:0] tree;
    bit [47:0] replaced;
  } lru_set_t;

  function automatic lru_set_t lru_empty();
    lru_set_t set;
    for (int way = 0; way < 8; way++) begin
      set.page[way] = '0;
      set.filled[way] = 1'b0;
    end
    set.tree = '0;
    set.replaced = '0;
    return set;
  endfunction

  // Turn every node on the way's path away from it.
  function automatic lru_set_t lru_touch(lru_set_t set, int way);
    bit [2:0] index;
    index = 3'(way);
    set.tree[0] = !index[2];
    set.tree[1 + int'(index[2])] = !index[1];
    set.tree[3 + int'(index[2:1])] = !index[0];
    return set;
  endfunction

  // Take the lowest invalid way, else the way that the tree points to.
  function automatic int lru_victim(lru_set_t set);
    bit [2:0] index;
    for (int way = 0; way < 8; way++) begin
      if (!set.filled[way]) begin
        return way;
      end
    end
    index[2] = set.tree[0];
    index[1] = set.tree[1 + int'(index[2])];
    index[0] = set.tree[3 + int'(index[2:1])];
    return int'(index);
  endfunction

  function automatic lru_set_t lru_refill(lru_set_t set, bit [47:0] page);
    int way;
    way = lru_victim(set);
    set.replaced = set.page[way];
    set.page[way] = page;
    set.filled[way] = 1'b1;
    return lru_touch(set, way);
  endfunction

  // misses merge on the whole page, VA[35] of a waiting miss included
  task automatic case_merge_va35();
    bit [6:0] ctx;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] high;
    bit [47:0] low;
    bit [47:0] high_leaf;
    bit [47:0] low_leaf;
    int high_reads;
    int low_reads;
    outcome_t high_outcome;
    int bank;
    directed_watchdog();
    ctx = 7'd38;
    bank = 2 % banks;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end

    // VA[35] is bit 6 of the level-2 index, so the two pages share bank and set and differ only there.
    first = bank_va(42, 2, bank, 0);
    second = bank_va(42, 2, bank, 1);
    high = bank_va(42, 64 + 3, bank, 2);
    low = bank_va(42, 3, bank, 2);
    map_random(ctx, first, 1'b1);
    map_random(ctx, second, 1'b1);
    map_random(ctx, high, 1'b1);
    high_outcome = model.translate(1'b0, ctx, high);
    model.map_small(ctx, low, high_outcome.peer, high_outcome.pa[39:16] ^ 24'h00_0001, 1'b1);
    high_leaf = model.leaf_address(ctx, high, 1'b0);
    low_leaf = model.leaf_address(ctx, low, 1'b0);
    high_reads = reads_of(high_leaf);
    low_reads = reads_of(low_leaf);

    // Two misses ahead of the held one keep the first entries of the miss queue busy.
    latency_low = 20;
    latency_high = 30;
    hold_address = high_leaf;
    hold_seen = 1'b0;
    hold_enable = 1'b1;
    send_expected(0, 1'b0, ctx, first, "first miss");
    send_expected(0, 1'b0, ctx, second, "second miss");
    send_expected(0, 1'b0, ctx, high, "miss with VA[35] set");
    wait_hold();

    // The page with VA[35] clear must walk on its own, and the held page again must join its waiting miss.
    send_expected(1, 1'b0, ctx, low | 48'h48, "page with VA[35] clear");
    send_expected(2, 1'b0, ctx, high | 48'h50, "page with VA[35] set again");
    wait_cycles(40);
    hold_enable = 1'b0;
    wait_idle();
    check_answers();
    check_leaf_reads(high_leaf, high_reads, "two misses with VA[35] set");
    check_leaf_reads(low_leaf, low_reads, "miss with VA[35] clear");
    latency_low = 2;
    latency_high = 12;
  endtask

  // pseudo-LRU victim with the root toward ways 4 to 7
  task automatic case_lru_root();
    bit [6:0] ctx;
    bit [47:0] pages[9];
    lru_set_t set;
    int bank;
    int victim;
    directed_watchdog();
    ctx = 7'd39;
    bank = 3 % banks;
    set = lru_empty();
    for (int i = 0; i < 9; i++) begin
      pages[i] = set_va(43, 1, bank, 23, i);
      map_random(ctx, pages[i], 1'b1);
    end

    // fill ways 0 to 7 of set 23 in order
    for (int i = 0; i < 8; i++) begin
      step_lookup(i % 4, ctx, pages[i], 1'b1, $sformatf("fill way %0d", lru_victim(set)));
      set = lru_refill(set, pages[i]);
    end

    // Hit ways 7 down to 0, so that the root points to ways 4 to 7.
    for (int way = 7; way >= 0; way--) begin
      step_lookup(way % 4, ctx, set.page[way] | 48'h100, 1'b0, $sformatf("way %0d hits", way));
      set = lru_touch(set, way);
    end

    // a ninth page replaces the pseudo-LRU way alone
    victim = lru_victim(set);
    step_lookup(0, ctx, pages[8], 1'b1, $sformatf("ninth page replaces way %0d", victim));
    set = lru_refill(set, pages[8]);
    for (int way = 0; way < 8; way++) begin
      step_lookup(way % 4, ctx, set.page[way] | 48'h200, 1'b0, $sformatf("way %0d still hits", way));
    end
    step_lookup(1, ctx, set.replaced | 48'h300, 1'b1, $sformatf("page replaced in way %0d walks", victim));
    run_steps();
  endtask

  // write to a read-only page that meets its refill
  task automatic case_bypass_permission();
    bit [6:0] ctx;
    bit [47:0] shared;
    bit [47:0] page;
    bit [47:0] leaf;
    int reads;
    int bank;
    directed_watchdog();
    ctx = 7'd40;
    bank = 1 % banks;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end

    // Fill the whole miss queue with misses on one writable page.
    shared = bank_va(44, 1, bank, 0);
    map_random(ctx, shared, 1'b1);
    leaf = model.leaf_address(ctx, shared, 1'b0);
    reads = reads_of(leaf);
    hold_address = leaf;
    hold_seen = 1'b0;
    hold_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send_expected(i % 4, 1'(i / 4), ctx, shared | 48'(8 * i), $sformatf("miss %0d on the writable page", i));
    end
    wait_hold();
    wait_cycles(40);
    hold_enable = 1'b0;
    wait_idle();
    check_answers();
    check_leaf_reads(leaf, reads, "eight misses on one page");

    // A write to a read-only page is a permission fault whether it joins the miss, meets the refill or hits.
    rvalid_percent = 100;
    for (int offset = 0; offset <= 14; offset++) begin
      page = bank_va(44, 2, bank, offset);
      map_random(ctx, page, 1'b0);
      leaf = model.leaf_address(ctx, page, 1'b0);
      reads = reads_of(leaf);
      hold_address = leaf;
      hold_seen = 1'b0;
      hold_enable = 1'b1;
      send_expected(0, 1'b0, ctx, page, $sformatf("read of the read-only page %0d", offset));
      wait_hold();
      wait_cycles(4);
      hold_enable = 1'b0;
      wait_cycles(offset);
      send_expected(1, 1'b1, ctx, page | 48'h28, $sformatf("write %0d cycles after the walk's data", offset));
      wait_idle();
      check_answers();
      check_leaf_reads(leaf, reads, $sformatf("read and write of page %0d", offset));
    end
    rvalid_percent = 90;
  endtask

  // pseudo-LRU over refills in every set of one bank
  task automatic case_lru_every_set();
    bit [6:0] ctx;
    bit [47:0] pages[128][12];
    int found[128];
    int next[128];
    lru_set_t sets[128];
    int order[8] = '{4, 5, 6, 7, 0, 1, 2, 3};
    bit seen[bit [47:0]];
    bit [47:0] va;
    int bank;
    int set;
    int mark;
    int victim;
    directed_watchdog();
    ctx = 7'd41;
    bank = 2 % banks;
    if (!model.context_valid[ctx]) begin
      program_context(ctx);
    end

    // twelve pages for each set, all under one level-2 table
    for (int s = 0; s < 128; s++) begin
      found[s] = 0;
      next[s] = 8;
      sets[s] = lru_empty();
    end
    for (int index = 0; index < 8192; index++) begin
      va = table_va(45, 1, index);
      set = model.set_of(va);
      if (model.bank_of(va) == bank && found[set] < 12) begin
        map_random(ctx, va, 1'b1);
        pages[set][found[set]] = va;
        found[set]++;
      end
    end
    for (int s = 0; s < 128; s++) begin
      if (found[s] < 12) begin
        fail($sformatf("%s: only %0d pages in bank %0d set %0d", case_name, found[s], bank, s));
      end
    end
    latency_low = 1;
    latency_high = 2;
    arready_percent = 100;
    rvalid_percent = 100;

    // fill ways 0 to 7 of every set
    for (int step = 0; step < 8; step++) begin
      for (int s = 0; s < 128; s++) begin
        send(s % 4, 1'b0, ctx, pages[s][step]);
        sets[s] = lru_refill(sets[s], pages[s][step]);
      end
      wait_idle(6000);
    end

    // touch ways 4 to 7, then 0 to 3
    mark = read_log.size();
    foreach (order[step]) begin
      for (int s = 0; s < 128; s++) begin
        send(s % 4, 1'(step % 2), ctx, sets[s].page[order[step]] | 48'h100);
        sets[s] = lru_touch(sets[s], order[step]);
      end
      wait_idle(6000);
    end
    if (read_log.size() != mark) begin
      fail($sformatf("%s: hits on eight full ways of 128 sets made %0d walk reads", case_name, read_log.size() - mark));
    end
    $display("[%0d] %s: 128 sets of bank %0d filled and touched", cycle, case_name, bank);

    // Refill each set twice after hits on ways 5 and 6. Every set follows a
    // refill of another set, and set 0 comes first and again last, so that
    // no victim may depend on the set that was refilled before.
    for (int turn = 0; turn <= 128; turn++) begin
      set = turn % 128;
      for (int way = 5; way <= 6; way++) begin
        step_lookup(way - 5, ctx, sets[set].page[way] | 48'(8 * turn + 8'h80), 1'b0,
                    $sformatf("set %0d way %0d hits", set, way));
        sets[set] = lru_touch(sets[set], way);
      end
      for (int refill = 0; refill < 2; refill++) begin
        victim = lru_victim(sets[set]);
        step_lookup(2 + refill, ctx, pages[set][next[set]], 1'b1,
                    $sformatf("set %0d refill %0d replaces way %0d", set, refill, victim));
        sets[set] = lru_refill(sets[set], pages[set][next[set]]);
        next[set]++;
      end
      run_steps();
    end

    // every page that the pseudo-LRU kept must hit
    for (int way = 0; way < 8; way++) begin
      mark = read_log.size();
      for (int s = 0; s < 128; s++) begin
        send(s % 4, 1'b0, ctx, sets[s].page[way] | 48'h300);
      end
      wait_idle(6000);
      seen.delete();
      for (int i = mark; i < read_log.size(); i++) begin
        seen[read_log[i].address] = 1'b1;
      end
      for (int s = 0; s < 128; s++) begin
        if (seen.exists(model.leaf_address(ctx, sets[s].page[way], 1'b0))) begin
          fail($sformatf("%s: bank %0d set %0d: way %0d walked, so a refill replaced it against the pseudo-LRU",
                         case_name, bank, s, way));
        end
      end
    end

    // the page that each set replaced last must walk
    mark = read_log.size();
    for (int s = 0; s < 128; s++) begin
      send(s % 4, 1'b0, ctx, sets[s].replaced | 48'h400);
    end
    wait_idle(6000);
    seen.delete();
    for (int i = mark; i < read_log.size(); i++) begin
      seen[read_log[i].address] = 1'b1;
    end
    for (int s = 0; s < 128; s++) begin
      if (!seen.exists(model.leaf_address(ctx, sets[s].replaced, 1'b0))) begin
        fail($sformatf("%s: bank %0d set %0d: the page replaced last still hit", case_name, bank, s));
      end
    end
    latency_low = 2;
    latency_high = 12;
    arready_percent = 80;
    rvalid_percent = 90;
    $display("[%0d] %s: pseudo-LRU victims checked in 128 sets of bank %0d", cycle, case_name, bank);
  endtask

  // Run the directed cases that belong to this run, each from an empty TLB and walk cache.
  task automatic run_cases();
    string names[$];
    if (test_name == "shootdown") begin
      names = '{"g1", "g2", "shootdown_va33"};
    end else if (test_name == "miss") begin
      names = '{"way7_tag", "refill_lru", "walk_cache"};
    end else if (test_name == "conflict") begin
      names = '{"slots", "hit_under_misses", "hit_rate"};
    end else if (test_name == "csr") begin
      names = '{"walk_enable"};
    end
    if (test_name == "directed" || $test$plusargs("directed")) begin
      names = {names, "merge_va35", "lru_root", "bypass_permission", "lru_every_set"};
    end
    foreach (names[i]) begin
      case_name = names[i];
      $display("[%0d] case %s: start", cycle, case_name);
      shootdown_queue.push_back(shootdown_word(KIND_ALL, 7'd0, 48'd0));
      wait_shootdowns();
      case (case_name)
        "g1": case_stale_way();
        "g2": case_context_half();
        "shootdown_va33": case_shootdown_va33();
        "way7_tag": case_way7_tag();
        "refill_lru": case_refill_lru();
        "walk_cache": case_walk_cache();
        "slots": case_slots();
        "hit_under_misses": case_hit_under_misses();
        "hit_rate": case_hit_rate();
        "walk_enable": case_walk_enable();
        "merge_va35": case_merge_va35();
        "lru_root": case_lru_root();
        "bypass_permission": case_bypass_permission();
        "lru_every_set": case_lru_every_set();
        default: fail($sformatf("unknown case %s", case_name));
      endcase
      $display("[%0d] case %s: done", cycle, case_name);
    end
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
    hold_all = 1'b0;
    answer_recording = 1'b0;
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
    end else if (test_name == "directed") begin
      test_directed();
    end else if (test_name == "alias") begin
      test_alias();
    end else begin
      fail($sformatf("unknown run %s", test_name));
    end
    run_cases();
    finish_run();
  end

endmodule
