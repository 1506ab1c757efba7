// Request port

module atu_port
  import atu_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int PORT_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [57:0] rsp_data,

  output logic issue_valid,
  output logic [1:0] issue_bank,
  output atu_request_t issue_request,
  input  logic issue_grant,

  input  logic hit_valid,
  input  atu_result_t hit_result,

  input  logic answer_valid,
  input  atu_answer_t answer,

  input  logic sd_mark_old,
  input  atu_shootdown_t sd_command,
  output logic [15:0] slot_busy,
  output logic [15:0] slot_freed
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int DELAY_STAGES = 6;

  // slot allocation
  logic accept;
  logic [3:0] free_slot;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0][7:0] slot_tag;

  assign accept = req_valid && req_ready;

  // count free slots in groups of four
  logic [3:0] group_any;
  logic [3:0] group_several;
  logic free_any;
  logic free_several;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] free;
      free = ~slot_busy[4 * g +: 4];
      group_any[g] = |free;
      group_several[g] = (free[0] && free[1]) || (free[0] && free[2]) || (free[0] && free[3])
                      || (free[1] && free[2]) || (free[1] && free[3]) || (free[2] && free[3]);
    end
  end

  assign free_any = |group_any;
  assign free_several = |group_several || (group_any[0] && group_any[1]) || (group_any[0] && group_any[2])
                     || (group_any[0] && group_any[3]) || (group_any[1] && group_any[2])
                     || (group_any[1] && group_any[3]) || (group_any[2] && group_any[3]);

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        free_slot = 4'(i);
      end
    end
  end

  always_comb begin
    slot_taken = '0;
    if (accept) begin
      slot_taken[free_slot] = 1'b1;
    end
  end

  assign busy_next = (slot_busy | slot_taken) & ~slot_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= busy_next;
    end
  end

  // slot tag registers
  logic [SLOTS-1:0] tag_load;

  always_comb begin
    tag_load = '0;
    tag_load[free_slot] = free_any;
  end

  // Write the free slot's tag whenever one is free, so the enable does not wait for req_valid.
  for (genvar i = 0; i < SLOTS; i++) begin : g_tag
    logic tag_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_load[i]),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      slot_tag[i] <= req_data[62:55];
    end
  end

  // incoming request
  atu_request_t incoming;

  always_comb begin
    incoming.port = 2'(PORT_INDEX);
    incoming.slot = free_slot;
    incoming.write = req_data[63];
    incoming.ctx = req_data[54:48];
    incoming.va = req_data[47:0];
  end

  // request skid
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  atu_request_t skid_head;
  atu_request_t skid_tail;
  logic head_valid;
  logic advance;
  logic leave;

  assign head_valid = skid_count != 2'd0;
  assign advance = !issue_valid || issue_grant;
  assign leave = head_valid && advance;
  assign skid_count_next = skid_count + 2'(accept) - 2'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Load skid entries without accept in the enable, because an entry not counted is never read.
  logic skid_head_load;
  logic skid_tail_load;
  logic skid_head_clk;
  logic skid_tail_clk;

  assign skid_head_load = skid_count == 2'd0 || leave;
  assign skid_tail_load = skid_count == 2'd1 && !leave;

  atu_clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (skid_head_load),
    .test_enable (scan_en),
    .gclk        (skid_head_clk)
  );

  atu_clock_gate u_skid_tail_gate (
    .clk         (clk),
    .enable      (skid_tail_load),
    .test_enable (scan_en),
    .gclk        (skid_tail_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    if (skid_count == 2'd2) begin
      skid_head <= skid_tail;
    end else begin
      skid_head <= incoming;
    end
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= incoming;
  end

  // Derive the next ready from terms of the current state, so that req_valid and issue_grant pass few gates.
  logic skid_room;
  logic slot_room;

  assign skid_room = skid_count == 2'd0 || (skid_count == 2'd1 && (leave || !accept)) || (skid_count == 2'd2 && leave);
  assign slot_room = free_several || (free_any && !accept) || (rsp_valid && rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= skid_room && slot_room;
    end
  end

  // large-page cache entries
  logic [LARGE_ENTRIES-1:0] large_valid;
  logic [LARGE_ENTRIES-1:0][6:0] large_ctx;
  logic [LARGE_ENTRIES-1:0][47:29] large_vpn;
  logic [LARGE_ENTRIES-1:0][7:0] large_peer;
  logic [LARGE_ENTRIES-1:0][39:29] large_pfn;
  logic [LARGE_ENTRIES-1:0] large_writable;

  // compare skid head
  logic [LARGE_ENTRIES-1:0] large_match;
  logic large_hit;
  logic [7:0] selected_peer;
  logic [39:29] selected_pfn;
  logic selected_writable;
  logic large_fault;
  atu_result_t large_result;

  always_comb begin
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      large_match[i] = large_valid[i] && large_ctx[i] == skid_head.ctx && large_vpn[i] == skid_head.va[47:29];
    end
  end

  assign large_hit = |large_match;

  always_comb begin
    selected_peer = '0;
    selected_pfn = '0;
    selected_writable = 1'b0;
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      selected_peer = selected_peer | (large_peer[i] & {8{large_match[i]}});
      selected_pfn = selected_pfn | (large_pfn[i] & {11{large_match[i]}});
      selected_writable = selected_writable | (large_writable[i] & large_match[i]);
    end
  end

  assign large_fault = skid_head.write && !selected_writable;

  always_comb begin
    large_result.slot = skid_head.slot;
    large_result.status = large_fault ? STATUS_PERMISSION_FAULT : STATUS_OK;
    large_result.peer = large_fault ? 8'd0 : selected_peer;
    large_result.pa = large_fault ? 40'd0 : {selected_pfn, skid_head.va[28:0]};
  end

  // bank hash
  logic [BANK_BITS-1:0] bank_hash;

  assign bank_hash = skid_head.va[16 +: BANK_BITS] ^ skid_head.va[25 +: BANK_BITS];

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= head_valid && !large_hit;
    end
  end

  logic issue_clk;

  atu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_request <= skid_head;
    issue_bank <= 2'(bank_hash);
  end

  // large-page hit delay line
  logic [DELAY_STAGES-1:0] delay_valid;
  logic [DELAY_STAGES-1:0] delay_load;
  atu_result_t [DELAY_STAGES-1:0] delay_result;
  atu_result_t [DELAY_STAGES-1:0] delay_input;

  assign delay_load = {delay_valid[DELAY_STAGES-2:0], leave && large_hit};
  assign delay_input = {delay_result[DELAY_STAGES-2:0], large_result};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= delay_load;
    end
  end

  // Move each stage only with its valid, because the result is read only at a valid last stage.
  for (genvar i = 0; i < DELAY_STAGES; i++) begin : g_delay
    logic delay_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_load[i]),
      .test_enable (scan_en),
      .gclk        (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_result[i] <= delay_input[i];
    end
  end

  // hit write port
  logic arrival_valid;
  atu_result_t arrival;

  assign arrival_valid = hit_valid || delay_valid[DELAY_STAGES-1];
  assign arrival = hit_valid ? hit_result : delay_result[DELAY_STAGES-1];

  // stored responses
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_next;
  logic [SLOTS-1:0][1:0] stored_status;
  logic [SLOTS-1:0][7:0] stored_peer;
  logic [SLOTS-1:0][39:0] stored_pa;

  // pick a stored response round robin
  logic [3:0] pick_pointer;
  logic [SLOTS-1:0] pending_above;
  logic [3:0] pick;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pending_above[i] = pending[i] && i >= int'(pick_pointer);
    end
  end

  always_comb begin
    pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (pending[i]) begin
        pick = 4'(i);
      end
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (pending_above[i]) begin
        pick = 4'(i);
      end
    end
  end

  // choose the output source
  logic output_free;
  logic stored_waiting;
  logic send_stored;

  assign output_free = !rsp_valid || rsp_ready;
  assign stored_waiting = |pending;
  assign send_stored = output_free && stored_waiting;

  logic [3:0] next_slot;
  logic [1:0] next_status;
  logic [7:0] next_peer;
  logic [39:0] next_pa;

  always_comb begin
    if (stored_waiting) begin
      next_slot = pick;
      next_status = stored_status[pick];
      next_peer = stored_peer[pick];
      next_pa = stored_pa[pick];
    end else if (arrival_valid) begin
      next_slot = arrival.slot;
      next_status = arrival.status;
      next_peer = arrival.peer;
      next_pa = arrival.pa;
    end else begin
      next_slot = answer.slot;
      next_status = answer.status;
      next_peer = answer.peer;
      next_pa = answer.pa;
    end
  end

  // response output register
  logic next_valid;
  logic [SLOTS-1:0] next_slot_bit;
  logic [SLOTS-1:0] rsp_slot_bit;

  assign next_valid = stored_waiting || arrival_valid || answer_valid;

  always_comb begin
    next_slot_bit = '0;
    next_slot_bit[next_slot] = next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_slot_bit <= '0;
    end else if (output_free) begin
      rsp_valid <= next_valid;
      rsp_slot_bit <= next_slot_bit;
    end
  end

  // Clear the status while no response is held, so that the status bits
  // are known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_data[57:56] <= '0;
    end else if (output_free) begin
      rsp_data[57:56] <= next_valid ? next_status : '0;
    end
  end

  // Keep the response data on hold multiplexers, because its load enable contains rsp_ready,
  // which reaches the port too late for a clock gate.
  always_ff @(posedge clk) begin
    if (output_free) begin
      rsp_data[55:0] <= {slot_tag[next_slot], next_peer, next_pa};
    end
  end

  // Keep the freed slot decoded in a flop, because rsp_ready arrives late and slot_freed crosses the die.
  assign slot_freed = rsp_slot_bit & {SLOTS{rsp_ready}};

  // Work out both outcomes of the output register before rsp_ready selects one, because it arrives late.
  logic [SLOTS-1:0] arrival_bit;
  logic [SLOTS-1:0] answer_bit;
  logic [SLOTS-1:0] pick_bit;
  logic [SLOTS-1:0] pending_if_held;
  logic [SLOTS-1:0] pending_if_sent;

  always_comb begin
    arrival_bit = '0;
    answer_bit = '0;
    pick_bit = '0;
    arrival_bit[arrival.slot] = arrival_valid;
    answer_bit[answer.slot] = answer_valid;
    pick_bit[pick] = 1'b1;
  end

  assign pending_if_held = pending | arrival_bit | answer_bit;

  always_comb begin
    if (stored_waiting) begin
      pending_if_sent = (pending & ~pick_bit) | arrival_bit | answer_bit;
    end else if (arrival_valid) begin
      pending_if_sent = answer_bit;
    end else begin
      pending_if_sent = '0;
    end
  end

  assign pending_next = output_free ? pending_if_sent : pending_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pick_pointer <= '0;
    end else begin
      pending <= pending_next;
      if (send_stored) begin
        pick_pointer <= pick + 4'd1;
      end
    end
  end

  // Store every arrival in its own slot, so that rsp_ready stays out of the write enables.
  for (genvar i = 0; i < SLOTS; i++) begin : g_stored
    logic stored_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_bit[i] || answer_bit[i]),
      .test_enable (scan_en),
      .gclk        (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      if (answer_bit[i]) begin
        stored_status[i] <= answer.status;
        stored_peer[i] <= answer.peer;
        stored_pa[i] <= answer.pa;
      end else begin
        stored_status[i] <= arrival.status;
        stored_peer[i] <= arrival.peer;
        stored_pa[i] <= arrival.pa;
      end
    end
  end

  // large-page refill target
  logic refill;
  logic [LARGE_ENTRIES-1:0] refill_match;
  logic [LARGE_ENTRIES-1:0] lowest_invalid;
  logic [LARGE_ENTRIES-1:0] victim_entry;
  logic [LARGE_ENTRIES-1:0] refill_target;
  logic [3:0] victim_pointer;
  logic use_victim;

  assign refill = answer_valid && answer.large_refill && !sd_mark_old;

  always_comb begin
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      refill_match[i] = large_valid[i] && large_ctx[i] == answer.large_ctx && large_vpn[i] == answer.large_vpn;
    end
  end

  always_comb begin
    lowest_invalid = '0;
    for (int i = LARGE_ENTRIES - 1; i >= 0; i--) begin
      if (!large_valid[i]) begin
        lowest_invalid = '0;
        lowest_invalid[i] = 1'b1;
      end
    end
  end

  always_comb begin
    victim_entry = '0;
    victim_entry[victim_pointer] = 1'b1;
  end

  always_comb begin
    if (|refill_match) begin
      refill_target = refill_match;
    end else if (!(&large_valid)) begin
      refill_target = lowest_invalid;
    end else begin
      refill_target = victim_entry;
    end
  end

  assign use_victim = refill && !(|refill_match) && &large_valid;

  // shootdown scope
  logic [LARGE_ENTRIES-1:0] shootdown_scope;

  always_comb begin
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      case (sd_command.kind)
        SHOOTDOWN_CONTEXT: shootdown_scope[i] = large_ctx[i] == sd_command.ctx;
        SHOOTDOWN_PAGE: shootdown_scope[i] = large_ctx[i] == sd_command.ctx && large_vpn[i] == sd_command.vpn[47:29];
        default: shootdown_scope[i] = 1'b1;
      endcase
    end
  end

  // write large-page entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      large_valid <= '0;
      victim_pointer <= '0;
    end else begin
      if (sd_mark_old) begin
        large_valid <= large_valid & ~shootdown_scope;
      end else if (refill) begin
        large_valid <= large_valid | refill_target;
      end
      if (use_victim) begin
        victim_pointer <= victim_pointer == 4'(LARGE_ENTRIES - 1) ? 4'd0 : victim_pointer + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < LARGE_ENTRIES; i++) begin : g_large
    logic large_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (refill && refill_target[i]),
      .test_enable (scan_en),
      .gclk        (large_clk)
    );

    always_ff @(posedge large_clk) begin
      large_ctx[i] <= answer.large_ctx;
      large_vpn[i] <= answer.large_vpn;
      large_peer[i] <= answer.large_peer;
      large_pfn[i] <= answer.large_pfn;
      large_writable[i] <= answer.large_writable;
    end
  end

  // check return paths
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hit_valid && delay_valid[DELAY_STAGES-1]));
      assert (!(hit_valid && !slot_busy[hit_result.slot]));
      assert (!(answer_valid && !slot_busy[answer.slot]));
      assert (!(hit_valid && answer_valid && hit_result.slot == answer.slot));
    end
  end

endmodule
