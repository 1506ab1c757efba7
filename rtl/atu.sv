// Woodchuck-ATU top

module atu
  import atu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  input  logic rq0_req_valid,
  output logic rq0_req_ready,
  input  logic [63:0] rq0_req_data,
  output logic rq0_rsp_valid,
  input  logic rq0_rsp_ready,
  output logic [57:0] rq0_rsp_data,

  input  logic rq1_req_valid,
  output logic rq1_req_ready,
  input  logic [63:0] rq1_req_data,
  output logic rq1_rsp_valid,
  input  logic rq1_rsp_ready,
  output logic [57:0] rq1_rsp_data,

  input  logic rq2_req_valid,
  output logic rq2_req_ready,
  input  logic [63:0] rq2_req_data,
  output logic rq2_rsp_valid,
  input  logic rq2_rsp_ready,
  output logic [57:0] rq2_rsp_data,

  input  logic rq3_req_valid,
  output logic rq3_req_ready,
  input  logic [63:0] rq3_req_data,
  output logic rq3_rsp_valid,
  input  logic rq3_rsp_ready,
  output logic [57:0] rq3_rsp_data,

  output logic [2:0] wm_arid,
  output logic [47:0] wm_araddr,
  output logic [7:0] wm_arlen,
  output logic [2:0] wm_arsize,
  output logic [1:0] wm_arburst,
  output logic [3:0] wm_arcache,
  output logic [2:0] wm_arprot,
  output logic wm_arvalid,
  input  logic wm_arready,

  input  logic [2:0] wm_rid,
  input  logic [127:0] wm_rdata,
  input  logic [1:0] wm_rresp,
  input  logic wm_rlast,
  input  logic wm_rvalid,
  output logic wm_rready,

  input  logic sd_cmd_valid,
  output logic sd_cmd_ready,
  input  logic [63:0] sd_cmd_data,
  output logic sd_ack_valid,
  input  logic sd_ack_ready,

  input  logic [11:0] csr_awaddr,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic csr_arvalid,
  output logic csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  output logic cfg_clk_phase,

  input  logic scan_mode,
  input  logic scan_en,
  // scan_in is only connected once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clocks and resets
  logic cfg_clk;
  logic core_rst_int_n;
  logic cfg_rst_int_n;

  atu_clocks u_clocks (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .cfg_clk        (cfg_clk),
    .cfg_clk_phase  (cfg_clk_phase),
    .core_rst_int_n (core_rst_int_n),
    .cfg_rst_int_n  (cfg_rst_int_n)
  );

  // request port pins
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][63:0] req_data;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [3:0][57:0] rsp_data;

  assign req_valid = {rq3_req_valid, rq2_req_valid, rq1_req_valid, rq0_req_valid};
  assign req_data = {rq3_req_data, rq2_req_data, rq1_req_data, rq0_req_data};
  assign rsp_ready = {rq3_rsp_ready, rq2_rsp_ready, rq1_rsp_ready, rq0_rsp_ready};

  assign rq0_req_ready = req_ready[0];
  assign rq1_req_ready = req_ready[1];
  assign rq2_req_ready = req_ready[2];
  assign rq3_req_ready = req_ready[3];

  assign rq0_rsp_valid = rsp_valid[0];
  assign rq1_rsp_valid = rsp_valid[1];
  assign rq2_rsp_valid = rsp_valid[2];
  assign rq3_rsp_valid = rsp_valid[3];

  assign rq0_rsp_data = rsp_data[0];
  assign rq1_rsp_data = rsp_data[1];
  assign rq2_rsp_data = rsp_data[2];
  assign rq3_rsp_data = rsp_data[3];

  // shootdown broadcast
  logic sd_mark_old;
  atu_shootdown_t sd_command;
  logic sd_invalidate;
  logic [BANKS-1:0] sd_invalidate_done;
  logic old_walks;

  // ports
  logic [3:0] issue_valid;
  logic [3:0][1:0] issue_bank;
  atu_request_t [3:0] issue_request;
  logic [3:0] issue_grant;
  logic [3:0] port_hit_valid;
  atu_result_t [3:0] port_hit_result;
  logic [3:0] port_answer_valid;
  atu_answer_t [3:0] port_answer;
  logic [3:0][15:0] slot_busy;
  logic [3:0][15:0] slot_freed;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    atu_port #(
      .BANKS      (BANKS),
      .PORT_INDEX (p)
    ) u_port (
      .clk           (core_clk),
      .rst_n         (core_rst_int_n),
      .scan_en       (scan_en),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_data      (req_data[p]),
      .rsp_valid     (rsp_valid[p]),
      .rsp_ready     (rsp_ready[p]),
      .rsp_data      (rsp_data[p]),
      .issue_valid   (issue_valid[p]),
      .issue_bank    (issue_bank[p]),
      .issue_request (issue_request[p]),
      .issue_grant   (issue_grant[p]),
      .hit_valid     (port_hit_valid[p]),
      .hit_result    (port_hit_result[p]),
      .answer_valid  (port_answer_valid[p]),
      .answer        (port_answer[p]),
      .sd_mark_old   (sd_mark_old),
      .sd_command    (sd_command),
      .slot_busy     (slot_busy[p]),
      .slot_freed    (slot_freed[p])
    );
  end

  // crossbar
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_valid;
  atu_request_t [BANKS-1:0] bank_request;
  logic [BANKS-1:0] bank_hit_valid;
  atu_result_t [BANKS-1:0] bank_hit_result;
  logic [BANKS-1:0][1:0] bank_hit_port;
  logic [BANKS-1:0] bank_answer_valid;
  atu_answer_t [BANKS-1:0] bank_answer;
  logic [BANKS-1:0][1:0] bank_answer_port;
  logic [BANKS-1:0] bank_answer_ready;

  atu_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_request     (issue_request),
    .issue_grant       (issue_grant),
    .bank_ready        (bank_ready),
    .bank_valid        (bank_valid),
    .bank_request      (bank_request),
    .bank_hit_valid    (bank_hit_valid),
    .bank_hit_result   (bank_hit_result),
    .bank_hit_port     (bank_hit_port),
    .port_hit_valid    (port_hit_valid),
    .port_hit_result   (port_hit_result),
    .bank_answer_valid (bank_answer_valid),
    .bank_answer       (bank_answer),
    .bank_answer_port  (bank_answer_port),
    .bank_answer_ready (bank_answer_ready),
    .port_answer_valid (port_answer_valid),
    .port_answer       (port_answer),
    .sd_mark_old       (sd_mark_old)
  );

  // TLB banks
  logic walk_enable;
  logic [BANKS-1:0] walk_valid;
  atu_walk_request_t [BANKS-1:0] walk_request;
  logic [BANKS-1:0] walk_ready;
  logic result_valid;
  atu_walk_result_t result;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    atu_tlb_bank #(
      .BANKS      (BANKS),
      .BANK_INDEX (b)
    ) u_bank (
      .clk                (core_clk),
      .rst_n              (core_rst_int_n),
      .scan_en            (scan_en),
      .request_valid      (bank_valid[b]),
      .request            (bank_request[b]),
      .ready              (bank_ready[b]),
      .hit_valid          (bank_hit_valid[b]),
      .hit_result         (bank_hit_result[b]),
      .hit_port           (bank_hit_port[b]),
      .answer_valid       (bank_answer_valid[b]),
      .answer             (bank_answer[b]),
      .answer_port        (bank_answer_port[b]),
      .answer_ready       (bank_answer_ready[b]),
      .walk_valid         (walk_valid[b]),
      .walk_request       (walk_request[b]),
      .walk_ready         (walk_ready[b]),
      .result_valid       (result_valid),
      .result             (result),
      .walk_enable        (walk_enable),
      .sd_mark_old        (sd_mark_old),
      .sd_command         (sd_command),
      .sd_invalidate      (sd_invalidate),
      .sd_invalidate_done (sd_invalidate_done[b])
    );
  end

  // walker
  logic context_read;
  logic [6:0] context_index;
  logic context_valid;
  logic [47:16] context_base;
  logic cache_lookup;
  logic cache_level;
  logic [6:0] cache_ctx;
  logic [47:29] cache_vpn;
  logic cache_hit;
  logic [47:16] cache_base;
  logic cache_fill;
  logic cache_fill_level;
  logic [6:0] cache_fill_ctx;
  logic [47:29] cache_fill_vpn;
  logic [47:16] cache_fill_base;
  logic fault_valid;
  logic [1:0] fault_status;
  logic [1:0] fault_level;
  logic [6:0] fault_ctx;
  logic [47:16] fault_vpn;

  atu_walker #(
    .BANKS (BANKS)
  ) u_walker (
    .clk              (core_clk),
    .rst_n            (core_rst_int_n),
    .scan_en          (scan_en),
    .walk_valid       (walk_valid),
    .walk_request     (walk_request),
    .walk_ready       (walk_ready),
    .result_valid     (result_valid),
    .result           (result),
    .wm_arid          (wm_arid),
    .wm_araddr        (wm_araddr),
    .wm_arvalid       (wm_arvalid),
    .wm_arready       (wm_arready),
    .wm_rid           (wm_rid),
    .wm_rdata         (wm_rdata),
    .wm_rresp         (wm_rresp),
    .wm_rlast         (wm_rlast),
    .wm_rvalid        (wm_rvalid),
    .wm_rready        (wm_rready),
    .context_read     (context_read),
    .context_index    (context_index),
    .context_valid    (context_valid),
    .context_base     (context_base),
    .cache_lookup     (cache_lookup),
    .cache_level      (cache_level),
    .cache_ctx        (cache_ctx),
    .cache_vpn        (cache_vpn),
    .cache_hit        (cache_hit),
    .cache_base       (cache_base),
    .cache_fill       (cache_fill),
    .cache_fill_level (cache_fill_level),
    .cache_fill_ctx   (cache_fill_ctx),
    .cache_fill_vpn   (cache_fill_vpn),
    .cache_fill_base  (cache_fill_base),
    .fault_valid      (fault_valid),
    .fault_status     (fault_status),
    .fault_level      (fault_level),
    .fault_ctx        (fault_ctx),
    .fault_vpn        (fault_vpn),
    .walk_enable      (walk_enable),
    .sd_mark_old      (sd_mark_old),
    .old_walks        (old_walks)
  );

  // fixed read burst fields
  assign wm_arlen = 8'd0;
  assign wm_arsize = 3'd3;
  assign wm_arburst = 2'd1;
  assign wm_arcache = 4'b0010;
  assign wm_arprot = 3'b000;

  // walk cache, cleared by every shootdown
  atu_walk_cache u_walk_cache (
    .clk        (core_clk),
    .rst_n      (core_rst_int_n),
    .scan_en    (scan_en),
    .lookup     (cache_lookup),
    .level      (cache_level),
    .ctx        (cache_ctx),
    .vpn        (cache_vpn),
    .hit        (cache_hit),
    .base       (cache_base),
    .fill       (cache_fill),
    .fill_level (cache_fill_level),
    .fill_ctx   (cache_fill_ctx),
    .fill_vpn   (cache_fill_vpn),
    .fill_base  (cache_fill_base),
    .clear      (sd_mark_old)
  );

  // context table
  logic command_request;
  logic [1:0] command_op;
  logic [6:0] command_index;
  logic [47:16] command_base;
  logic command_done;
  logic [47:16] command_read_base;
  logic clear_valid;
  logic [6:0] clear_index;
  logic [127:0] context_valid_bits;

  atu_context_table u_context_table (
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .scan_en           (scan_en),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_int_n),
    .read              (context_read),
    .read_index        (context_index),
    .read_valid        (context_valid),
    .read_base         (context_base),
    .command_request   (command_request),
    .command_op        (command_op),
    .command_index     (command_index),
    .command_base      (command_base),
    .command_done      (command_done),
    .command_read_base (command_read_base),
    .clear_valid       (clear_valid),
    .clear_index       (clear_index),
    .context_valid     (context_valid_bits)
  );

  // shootdown engine
  atu_shootdown #(
    .BANKS (BANKS)
  ) u_shootdown (
    .clk             (core_clk),
    .rst_n           (core_rst_int_n),
    .scan_en         (scan_en),
    .cmd_valid       (sd_cmd_valid),
    .cmd_ready       (sd_cmd_ready),
    .cmd_data        (sd_cmd_data),
    .ack_valid       (sd_ack_valid),
    .ack_ready       (sd_ack_ready),
    .sd_mark_old     (sd_mark_old),
    .sd_command      (sd_command),
    .sd_invalidate   (sd_invalidate),
    .invalidate_done (sd_invalidate_done),
    .old_walks       (old_walks),
    .slot_busy       (slot_busy),
    .slot_freed      (slot_freed)
  );

  // configuration registers
  atu_cfg #(
    .BANKS (BANKS)
  ) u_cfg (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_int_n),
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .scan_en           (scan_en),
    .csr_awaddr        (csr_awaddr),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_bresp         (csr_bresp),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_araddr        (csr_araddr),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .walk_enable       (walk_enable),
    .command_request   (command_request),
    .command_op        (command_op),
    .command_index     (command_index),
    .command_base      (command_base),
    .command_done      (command_done),
    .command_read_base (command_read_base),
    .clear_valid       (clear_valid),
    .clear_index       (clear_index),
    .context_valid     (context_valid_bits),
    .fault_valid       (fault_valid),
    .fault_status      (fault_status),
    .fault_level       (fault_level),
    .fault_ctx         (fault_ctx),
    .fault_vpn         (fault_vpn)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
