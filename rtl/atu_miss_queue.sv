// TLB bank miss queue

module atu_miss_queue
  import atu_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  // lookup that missed the ways at E5
  input  logic miss_valid,
  input  atu_request_t miss_request,
  output logic bypass_hit,
  output logic [7:0] bypass_peer,
  output logic [39:16] bypass_pfn,
  output logic bypass_writable,
  output logic [3:0] free_count,

  // TLB refill toward the ways
  output logic refill_valid,
  output logic [2:0] refill_entry,
  output logic [6:0] refill_set,
  output atu_tlb_entry_t refill_word,
  input  logic refill_written,
  input  logic [2:0] refill_written_entry,

  // walker
  input  logic walk_enable,
  output logic walk_valid,
  output atu_walk_request_t walk_request,
  input  logic walk_ready,
  input  logic result_valid,
  input  atu_walk_result_t result,

  // miss answers
  output logic answer_valid,
  output atu_answer_t answer,
  output logic [1:0] answer_port,
  input  logic answer_ready,

  input  logic sd_mark_old
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int SET_LOW = 16 + $clog2(BANKS);

  // entry state
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] answering;
  logic [ENTRIES-1:0] refill_pending;
  logic [ENTRIES-1:0] refill_recent;
  logic [ENTRIES-1:0] primary;
  logic [ENTRIES-1:0] requested;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] old;
  logic [ENTRIES-1:0] large_refill;
  logic [ENTRIES-1:0] busy;

  // entry data
  atu_request_t [ENTRIES-1:0] entry_request;
  logic [ENTRIES-1:0][2:0] link;
  logic [ENTRIES-1:0][1:0] entry_status;
  logic [ENTRIES-1:0] entry_large;
  logic [ENTRIES-1:0][7:0] entry_peer;
  logic [ENTRIES-1:0][39:16] entry_pfn;
  logic [ENTRIES-1:0] entry_writable;

  assign busy = waiting | answering | refill_pending | refill_recent;

  // free entries
  always_comb begin
    free_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      free_count = free_count + 4'(!busy[index]);
    end
  end

  // walk result for this bank
  logic result_here;
  logic result_keep;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] captured;

  assign result_here = result_valid && result.bank == 2'(BANK_INDEX);

  // A walk result refills only when neither the walker nor the entry marked it old, nor a shootdown in this cycle.
  assign result_keep = result_here && result.refill && result.status == STATUS_OK && !old[result.entry] && !sd_mark_old;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      completing[index] = result_here && result.entry == 3'(index) && waiting[index] && primary[index];
      captured[index] = result_here && waiting[index] && link[index] == result.entry;
    end
  end

  // compare the miss with every primary
  logic [ENTRIES-1:0] same_page;
  logic [ENTRIES-1:0] refill_match;
  logic [ENTRIES-1:0] join_match;
  logic completion_match;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      same_page[index] = primary[index] && entry_request[index].ctx == miss_request.ctx && entry_request[index].va[47:16] == miss_request.va[47:16];
      refill_match[index] = same_page[index] && (refill_pending[index] || refill_recent[index]);
      join_match[index] = same_page[index] && waiting[index] && !old[index] && !completing[index];
    end
  end

  assign completion_match = |(same_page & completing) && result_keep && !result.large_page;
  assign bypass_hit = miss_valid && (|refill_match || completion_match);

  // data of the bypass hit
  always_comb begin
    bypass_peer = '0;
    bypass_pfn = '0;
    bypass_writable = 1'b0;
    if (completion_match) begin
      bypass_peer = result.peer;
      bypass_pfn = result.pfn;
      bypass_writable = result.writable;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (refill_match[index]) begin
          bypass_peer = bypass_peer | entry_peer[index];
          bypass_pfn = bypass_pfn | entry_pfn[index];
          bypass_writable = bypass_writable | entry_writable[index];
        end
      end
    end
  end

  // choose primary and free entry
  logic join_found;
  logic [2:0] join_index;
  logic allocate;
  logic [ENTRIES-1:0] allocate_one;

  assign join_found = |join_match;
  assign allocate = miss_valid && !bypass_hit;

  always_comb begin
    join_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (join_match[index]) begin
        join_index = 3'(index);
      end
    end
  end

  always_comb begin
    allocate_one = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        allocate_one = '0;
        allocate_one[index] = allocate;
      end
    end
  end

  // pick the next walk
  logic [ENTRIES-1:0] need_walk;
  logic [2:0] walk_pick;
  logic walk_take;
  logic walk_load;
  logic walk_handshake;

  assign need_walk = primary & waiting & ~requested;
  assign walk_take = !walk_valid || walk_ready;
  assign walk_load = walk_take && |need_walk;
  assign walk_handshake = walk_valid && walk_ready;

  always_comb begin
    walk_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (need_walk[index]) begin
        walk_pick = 3'(index);
      end
    end
  end

  // pick the next answer, round robin
  logic [2:0] answer_pointer;
  logic [2:0] answer_pick;
  logic answer_take;
  logic answer_load;

  assign answer_take = !answer_valid || answer_ready;
  assign answer_load = answer_take && |answering;

  always_comb begin
    logic [2:0] index;
    answer_pick = answer_pointer;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      index = answer_pointer + 3'(step);
      if (answering[index]) begin
        answer_pick = index;
      end
    end
  end

  // pick the next TLB refill
  always_comb begin
    refill_entry = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (refill_pending[index]) begin
        refill_entry = 3'(index);
      end
    end
  end

  assign refill_valid = |refill_pending;
  assign refill_set = entry_request[refill_entry].va[SET_LOW +: 7];
  assign refill_word.ctx = entry_request[refill_entry].ctx;
  assign refill_word.vpn = entry_request[refill_entry].va[47:24];
  assign refill_word.peer = entry_peer[refill_entry];
  assign refill_word.pfn = entry_pfn[refill_entry];
  assign refill_word.writable = entry_writable[refill_entry];

  // update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      answering <= '0;
      refill_pending <= '0;
      refill_recent <= '0;
      primary <= '0;
      requested <= '0;
      issued <= '0;
      old <= '0;
      large_refill <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin

        // take a new miss
        if (allocate_one[index]) begin
          primary[index] <= !join_found;
          requested[index] <= 1'b0;
          issued[index] <= 1'b0;
          old[index] <= 1'b0;
          large_refill[index] <= 1'b0;
          waiting[index] <= join_found || walk_enable;
          answering[index] <= !join_found && !walk_enable;
        end

        // track the walk request
        if (walk_load && walk_pick == 3'(index)) begin
          requested[index] <= 1'b1;
        end
        if (walk_handshake && walk_request.entry == 3'(index)) begin
          issued[index] <= 1'b1;
        end

        // Mark a walk old also when its request is taken at this edge, because the walker may not count it.
        if (sd_mark_old && primary[index] && waiting[index] && (issued[index] || (walk_handshake && walk_request.entry == 3'(index)))) begin
          old[index] <= 1'b1;
        end

        // capture the walk result
        if (captured[index]) begin
          waiting[index] <= 1'b0;
          answering[index] <= 1'b1;
          large_refill[index] <= result_keep && result.large_page;
          if (result.entry == 3'(index)) begin
            refill_pending[index] <= result_keep && !result.large_page;
          end
        end

        // cancel refills not yet written
        if (sd_mark_old) begin
          large_refill[index] <= 1'b0;
          refill_pending[index] <= 1'b0;
        end

        // Keep a written refill one more cycle, because a lookup that read the set just before the write is still comparing.
        refill_recent[index] <= refill_written && refill_written_entry == 3'(index);
        if (refill_written && refill_written_entry == 3'(index)) begin
          refill_pending[index] <= 1'b0;
        end

        // release the answered entry
        if (answer_load && answer_pick == 3'(index)) begin
          answering[index] <= 1'b0;
        end
      end
    end
  end

  // store entry data
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (allocate_one[index]) begin
        entry_request[index] <= miss_request;
        link[index] <= join_found ? join_index : 3'(index);
        entry_status[index] <= STATUS_TRANSLATION_FAULT;
        entry_large[index] <= 1'b0;
        entry_peer[index] <= '0;
        entry_pfn[index] <= '0;
        entry_writable[index] <= 1'b0;
      end
      if (captured[index]) begin
        entry_status[index] <= result.status;
        entry_large[index] <= result.large_page;
        entry_peer[index] <= result.peer;
        entry_pfn[index] <= result.pfn;
        entry_writable[index] <= result.writable;
      end
    end
  end

  // walk request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (walk_take) begin
      walk_valid <= |need_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_request.bank <= 2'(BANK_INDEX);
      walk_request.entry <= walk_pick;
      walk_request.ctx <= entry_request[walk_pick].ctx;
      walk_request.vpn <= entry_request[walk_pick].va[47:16];
    end
  end

  // form the answer
  atu_request_t chosen_request;
  logic [1:0] chosen_status;
  logic chosen_granted;
  atu_answer_t next_answer;

  assign chosen_request = entry_request[answer_pick];

  always_comb begin
    chosen_status = entry_status[answer_pick];
    if (chosen_status == STATUS_OK && chosen_request.write && !entry_writable[answer_pick]) begin
      chosen_status = STATUS_PERMISSION_FAULT;
    end
    chosen_granted = chosen_status == STATUS_OK;

    next_answer.slot = chosen_request.slot;
    next_answer.status = chosen_status;
    next_answer.peer = chosen_granted ? entry_peer[answer_pick] : '0;
    next_answer.pa = '0;
    if (chosen_granted && entry_large[answer_pick]) begin
      next_answer.pa = {entry_pfn[answer_pick][39:29], chosen_request.va[28:0]};
    end else if (chosen_granted) begin
      next_answer.pa = {entry_pfn[answer_pick], chosen_request.va[15:0]};
    end

    // A permission fault still carries the large-page refill.
    next_answer.large_refill = large_refill[answer_pick] && !sd_mark_old;
    next_answer.large_ctx = chosen_request.ctx;
    next_answer.large_vpn = chosen_request.va[47:29];
    next_answer.large_peer = entry_peer[answer_pick];
    next_answer.large_pfn = entry_pfn[answer_pick][39:29];
    next_answer.large_writable = entry_writable[answer_pick];
  end

  // answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_pointer <= '0;
    end else if (answer_take) begin
      answer_valid <= |answering;
      if (|answering) begin
        answer_pointer <= answer_pick + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer <= next_answer;
      answer_port <= chosen_request.port;
    end else if (sd_mark_old) begin
      answer.large_refill <= 1'b0;
    end
  end

endmodule
