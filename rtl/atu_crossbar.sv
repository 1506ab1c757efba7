// Request crossbar and return paths

module atu_crossbar
  import atu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] issue_valid,
  input  logic [3:0][1:0] issue_bank,
  input  atu_request_t [3:0] issue_request,
  output logic [3:0] issue_grant,

  input  logic [BANKS-1:0] bank_ready,
  output logic [BANKS-1:0] bank_valid,
  output atu_request_t [BANKS-1:0] bank_request,

  input  logic [BANKS-1:0] bank_hit_valid,
  input  atu_result_t [BANKS-1:0] bank_hit_result,
  input  logic [BANKS-1:0][1:0] bank_hit_port,
  output logic [3:0] port_hit_valid,
  output atu_result_t [3:0] port_hit_result,

  input  logic [BANKS-1:0] bank_answer_valid,
  input  atu_answer_t [BANKS-1:0] bank_answer,
  input  logic [BANKS-1:0][1:0] bank_answer_port,
  output logic [BANKS-1:0] bank_answer_ready,
  output logic [3:0] port_answer_valid,
  output atu_answer_t [3:0] port_answer,

  input  logic sd_mark_old
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int RESULT_BITS = $bits(atu_result_t);

  // requests naming each bank
  logic [BANKS-1:0][3:0] bank_wants;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_wants[b][p] = issue_valid[p] && issue_bank[p] == 2'(b);
      end
    end
  end

  // round robin per bank
  logic [BANKS-1:0][1:0] request_pointer;
  logic [BANKS-1:0][1:0] request_winner;
  logic [BANKS-1:0] request_found;
  logic [BANKS-1:0][3:0] bank_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_winner[b] = request_pointer[b];
      request_found[b] = 1'b0;
      for (int offset = 0; offset < PORTS; offset++) begin
        if (!request_found[b] && bank_wants[b][2'(request_pointer[b] + 2'(offset))]) begin
          request_winner[b] = 2'(request_pointer[b] + 2'(offset));
          request_found[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b] = '0;
      if (request_found[b] && bank_ready[b]) begin
        bank_grant[b][request_winner[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      issue_grant = issue_grant | bank_grant[b];
    end
  end

  // bank crossbar registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      request_pointer <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b] <= |bank_grant[b];
        if (|bank_grant[b]) begin
          request_pointer[b] <= request_winner[b] + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_request
    logic bank_request_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|bank_grant[b]),
      .test_enable (scan_en),
      .gclk        (bank_request_clk)
    );

    always_ff @(posedge bank_request_clk) begin
      bank_request[b] <= issue_request[request_winner[b]];
    end
  end

  // hits returning to each port
  logic [3:0][BANKS-1:0] hit_select;
  logic [3:0][RESULT_BITS-1:0] hit_merged;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      hit_merged[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit_select[p][b] = bank_hit_valid[b] && bank_hit_port[b] == 2'(p);
        hit_merged[p] = hit_merged[p] | (bank_hit_result[b] & {RESULT_BITS{hit_select[p][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_hit_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_hit_valid[p] <= |hit_select[p];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_hit_result
    logic hit_result_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit_select[p]),
      .test_enable (scan_en),
      .gclk        (hit_result_clk)
    );

    always_ff @(posedge hit_result_clk) begin
      port_hit_result[p] <= hit_merged[p];
    end
  end

  // answers offered to each port
  logic [3:0][BANKS-1:0] answer_wants;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        answer_wants[p][b] = bank_answer_valid[b] && bank_answer_port[b] == 2'(p);
      end
    end
  end

  // round robin per port
  logic [3:0][BANK_BITS-1:0] answer_pointer;
  logic [3:0][BANK_BITS-1:0] answer_winner;
  logic [3:0] answer_found;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      answer_winner[p] = answer_pointer[p];
      answer_found[p] = 1'b0;
      for (int offset = 0; offset < BANKS; offset++) begin
        if (!answer_found[p] && answer_wants[p][BANK_BITS'(answer_pointer[p] + BANK_BITS'(offset))]) begin
          answer_winner[p] = BANK_BITS'(answer_pointer[p] + BANK_BITS'(offset));
          answer_found[p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    bank_answer_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (answer_found[p]) begin
        bank_answer_ready[answer_winner[p]] = 1'b1;
      end
    end
  end

  // port answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_answer_valid <= '0;
      answer_pointer <= '0;
    end else begin
      port_answer_valid <= answer_found;
      for (int p = 0; p < PORTS; p++) begin
        if (answer_found[p]) begin
          answer_pointer[p] <= answer_winner[p] + BANK_BITS'(1);
        end
      end
    end
  end

  // Clear the refill of an answer taken at a shootdown edge, because its walk is old by then.
  for (genvar p = 0; p < PORTS; p++) begin : g_answer
    logic answer_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (answer_found[p]),
      .test_enable (scan_en),
      .gclk        (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      port_answer[p] <= bank_answer[answer_winner[p]];
      port_answer[p].large_refill <= bank_answer[answer_winner[p]].large_refill && !sd_mark_old;
    end
  end

  // check one hit per port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert ((hit_select[p] & (hit_select[p] - BANKS'(1))) == '0);
      end
    end
  end

endmodule
