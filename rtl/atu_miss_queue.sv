// TLB bank miss queue

module atu_miss_queue
  import atu_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lookup at E4 and the lookup that missed the ways at E5
  input  logic [6:0] lookup_ctx,
  input  logic [47:16] lookup_vpn,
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

  // take the walk result for this bank
  logic received_valid;
  logic received_refill;
  logic [2:0] received_entry;
  logic [1:0] received_status;
  logic received_large;
  logic [7:0] received_peer;
  logic [39:16] received_pfn;
  logic received_writable;

  // The result is broadcast from across the die, so it is registered here before it reaches the entries.
  // A result that arrives with a shootdown is dropped one cycle later, because its entry is marked old at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= result_valid && result.bank == 2'(BANK_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    received_entry <= result.entry;
    received_status <= result.status;
    received_large <= result.large_page;
    received_peer <= result.peer;
    received_pfn <= result.pfn;
    received_writable <= result.writable;
    received_refill <= result.refill && result.status == STATUS_OK;
  end

  // match the result with its entries
  logic result_keep;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] captured;

  // A walk result refills only when neither the walker nor the entry marked it old, nor a shootdown in this cycle.
  assign result_keep = received_valid && received_refill && !old[received_entry] && !sd_mark_old;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      completing[index] = received_valid && received_entry == 3'(index) && waiting[index] && primary[index];
      captured[index] = received_valid && waiting[index] && link[index] == received_entry;
    end
  end

  // compare the lookup with every entry a cycle ahead
  logic [ENTRIES-1:0] early_match;
  logic previous_match;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] allocate_one;

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      early_match[index] <= entry_request[index].ctx == lookup_ctx && entry_request[index].va[47:16] == lookup_vpn;
    end
    previous_match <= lookup_ctx == miss_request.ctx && lookup_vpn == miss_request.va[47:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= allocate_one;
    end
  end

  // compare the miss with every primary
  logic [ENTRIES-1:0] same_page;
  logic [ENTRIES-1:0] refill_match;
  logic [ENTRIES-1:0] join_match;
  logic completion_match;

  // An entry taken at the last edge holds the previous lookup, so it is matched through that lookup instead.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      same_page[index] = primary[index] && (allocated[index] ? previous_match : early_match[index]);
      refill_match[index] = same_page[index] && (refill_pending[index] || refill_recent[index]);
      join_match[index] = same_page[index] && waiting[index] && !old[index] && !completing[index];
    end
  end

  assign completion_match = |(same_page & completing) && result_keep && !received_large;
  assign bypass_hit = miss_valid && (|refill_match || completion_match);

  // Select the data by the refill matches alone, so the old and shootdown terms reach only the hit bit.
  always_comb begin
    bypass_peer = '0;
    bypass_pfn = '0;
    bypass_writable = 1'b0;
    if (!(|refill_match)) begin
      bypass_peer = received_peer;
      bypass_pfn = received_pfn;
      bypass_writable = received_writable;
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

  // drop walks not taken by the walker while the walk enable is 0
  logic [ENTRIES-1:0] refused;
  logic [ENTRIES-1:0] dropped;

  // A request that the walker takes at this edge is answered by the walker instead.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      refused[index] = !walk_enable && primary[index] && waiting[index] && !issued[index] && !(walk_handshake && walk_request.entry == 3'(index));
    end
    for (int index = 0; index < ENTRIES; index++) begin
      dropped[index] = waiting[index] && refused[link[index]];
    end
  end

  // pick the next answer, round robin
  logic [ENTRIES-1:0] answer_after;
  logic [ENTRIES-1:0] answer_upper;
  logic [ENTRIES-1:0] answer_from;
  logic [ENTRIES-1:0] answer_pick;
  logic answer_take;
  logic answer_load;

  assign answer_take = !answer_valid || answer_ready;
  assign answer_load = answer_take && |answering;

  // Take the lowest answering entry above the last one answered, else the lowest of all.
  assign answer_upper = answering & answer_after;
  assign answer_from = |answer_upper ? answer_upper : answering;
  assign answer_pick = answer_from & ~(answer_from - ENTRIES'(1));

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
          waiting[index] <= walk_enable;
          answering[index] <= !walk_enable;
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

        // answer a dropped walk with the translation fault loaded at allocation
        if (dropped[index]) begin
          waiting[index] <= 1'b0;
          answering[index] <= 1'b1;
        end

        // capture the walk result
        if (captured[index]) begin
          waiting[index] <= 1'b0;
          answering[index] <= 1'b1;
          large_refill[index] <= result_keep && received_large;
          if (received_entry == 3'(index)) begin
            refill_pending[index] <= result_keep && !received_large;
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
        if (answer_load && answer_pick[index]) begin
          answering[index] <= 1'b0;
        end
      end
    end
  end

  // entry request and link, loaded at allocation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_request
    logic request_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_one[i]),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      entry_request[i] <= miss_request;
      link[i] <= join_found ? join_index : 3'(i);
    end
  end

  // entry walk result, cleared at allocation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_result
    logic result_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_one[i] || captured[i]),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    // store the status with the permission check applied
    always_ff @(posedge result_clk) begin
      if (captured[i]) begin
        entry_status[i] <= received_status;
        if (received_status == STATUS_OK && entry_request[i].write && !received_writable) begin
          entry_status[i] <= STATUS_PERMISSION_FAULT;
        end
        entry_large[i] <= received_large;
        entry_peer[i] <= received_peer;
        entry_pfn[i] <= received_pfn;
        entry_writable[i] <= received_writable;
      end else begin
        entry_status[i] <= STATUS_TRANSLATION_FAULT;
        entry_large[i] <= 1'b0;
        entry_peer[i] <= '0;
        entry_pfn[i] <= '0;
        entry_writable[i] <= 1'b0;
      end
    end
  end

  // walk request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (!walk_enable) begin
      walk_valid <= 1'b0;
    end else if (walk_take) begin
      walk_valid <= |need_walk;
    end
  end

  logic walk_request_clk;

  atu_clock_gate u_walk_request_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gclk        (walk_request_clk)
  );

  always_ff @(posedge walk_request_clk) begin
    walk_request.bank <= 2'(BANK_INDEX);
    walk_request.entry <= walk_pick;
    walk_request.ctx <= entry_request[walk_pick].ctx;
    walk_request.vpn <= entry_request[walk_pick].va[47:16];
  end

  // select the picked entry
  atu_request_t chosen_request;
  logic [1:0] chosen_status;
  logic chosen_large;
  logic chosen_refill;
  logic [7:0] chosen_peer;
  logic [39:16] chosen_pfn;
  logic chosen_writable;

  always_comb begin
    chosen_request = '0;
    chosen_status = '0;
    chosen_large = 1'b0;
    chosen_refill = 1'b0;
    chosen_peer = '0;
    chosen_pfn = '0;
    chosen_writable = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (answer_pick[index]) begin
        chosen_request = chosen_request | entry_request[index];
        chosen_status = chosen_status | entry_status[index];
        chosen_large = chosen_large | entry_large[index];
        chosen_refill = chosen_refill | large_refill[index];
        chosen_peer = chosen_peer | entry_peer[index];
        chosen_pfn = chosen_pfn | entry_pfn[index];
        chosen_writable = chosen_writable | entry_writable[index];
      end
    end
  end

  // form the answer
  logic chosen_granted;
  atu_answer_t next_answer;

  always_comb begin
    chosen_granted = chosen_status == STATUS_OK;

    next_answer.slot = chosen_request.slot;
    next_answer.status = chosen_status;
    next_answer.peer = chosen_granted ? chosen_peer : '0;
    next_answer.pa = '0;
    if (chosen_granted && chosen_large) begin
      next_answer.pa = {chosen_pfn[39:29], chosen_request.va[28:0]};
    end else if (chosen_granted) begin
      next_answer.pa = {chosen_pfn, chosen_request.va[15:0]};
    end

    // A permission fault still carries the large-page refill.
    next_answer.large_refill = chosen_refill && !sd_mark_old;
    next_answer.large_ctx = chosen_request.ctx;
    next_answer.large_vpn = chosen_request.va[47:29];
    next_answer.large_peer = chosen_peer;
    next_answer.large_pfn = chosen_pfn[39:29];
    next_answer.large_writable = chosen_writable;
  end

  // answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_after <= '1;
    end else if (answer_take) begin
      answer_valid <= |answering;
      if (|answering) begin
        answer_after <= ~(answer_pick | (answer_pick - ENTRIES'(1)));
      end
    end
  end

  atu_answer_t answer_data;
  logic answer_refill;
  logic answer_clk;

  atu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= next_answer;
    answer_port <= chosen_request.port;
  end

  // Keep the refill flag apart, because a shootdown clears it while the rest of the answer holds.
  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_refill <= next_answer.large_refill;
    end else if (sd_mark_old) begin
      answer_refill <= 1'b0;
    end
  end

  always_comb begin
    answer = answer_data;
    answer.large_refill = answer_refill;
  end

endmodule
