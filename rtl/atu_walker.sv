// Page table walker

module atu_walker
  import atu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANKS-1:0] walk_valid,
  input  atu_walk_request_t [BANKS-1:0] walk_request,
  output logic [BANKS-1:0] walk_ready,
  output logic result_valid,
  output atu_walk_result_t result,
  output logic [2:0] wm_arid,
  output logic [47:0] wm_araddr,
  output logic wm_arvalid,
  input  logic wm_arready,
  input  logic [2:0] wm_rid,
  input  logic [127:0] wm_rdata,
  input  logic [1:0] wm_rresp,
  input  logic wm_rlast,
  input  logic wm_rvalid,
  output logic wm_rready,
  output logic context_read,
  output logic [6:0] context_index,
  input  logic context_valid,
  input  logic [47:16] context_base,
  output logic cache_lookup,
  output logic cache_level,
  output logic [6:0] cache_ctx,
  output logic [47:29] cache_vpn,
  input  logic cache_hit,
  input  logic [47:16] cache_base,
  output logic cache_fill,
  output logic cache_fill_level,
  output logic [6:0] cache_fill_ctx,
  output logic [47:29] cache_fill_vpn,
  output logic [47:16] cache_fill_base,
  output logic fault_valid,
  output logic [1:0] fault_status,
  output logic [1:0] fault_level,
  output logic [6:0] fault_ctx,
  output logic [47:16] fault_vpn,
  input  logic walk_enable,
  input  logic sd_mark_old,
  output logic old_walks
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_NEW,
    WALK_CONTEXT,
    WALK_CONTEXT_WAIT,
    WALK_LOOKUP2,
    WALK_LOOKUP2_WAIT,
    WALK_LOOKUP1,
    WALK_LOOKUP1_WAIT,
    WALK_ADDRESS,
    WALK_ISSUE,
    WALK_DATA,
    WALK_FOLLOW,
    WALK_RESULT
  } walk_state_t;

  // One walk slot per ARID. level is the table level being read, or the
  // fault level once the walk is in WALK_RESULT.
  typedef struct packed {
    walk_state_t state;
    logic old;
    logic read_sent;
    logic refused;
    logic [1:0] level;
    logic [2:0] leader;
    logic [1:0] status;
  } walk_t;

  // leaf fields of a walk
  typedef struct packed {
    logic large_page;
    logic [7:0] peer;
    logic [39:16] pfn;
    logic writable;
  } leaf_t;

  // descriptor fields in use
  typedef struct packed {
    logic [47:16] base;
    logic [7:0] peer;
    logic writable;
    logic table_pointer;
    logic valid;
  } descriptor_t;

  walk_t walk [WALKS];
  walk_t walk_next [WALKS];

  // slot data on gated clocks
  atu_walk_request_t [WALKS-1:0] slot_request;
  logic [WALKS-1:0][47:16] slot_base;
  leaf_t [WALKS-1:0] slot_leaf;

  logic running;

  // round robin pointers
  logic [1:0] bank_pointer;
  logic [2:0] context_pointer;
  logic [2:0] lookup_pointer;
  logic [2:0] address_pointer;
  logic [2:0] result_pointer;

  // fixed-latency answer tracking
  logic [2:0] context_slot;
  logic context_stage1;
  logic [2:0] context_stage1_slot;
  logic context_stage2;
  logic [2:0] context_stage2_slot;
  logic [2:0] lookup_slot;
  logic lookup_stage1;
  logic [2:0] lookup_stage1_slot;
  logic lookup_stage2;
  logic [2:0] lookup_stage2_slot;

  // R beat register
  logic beat_valid;
  logic [2:0] beat_id;
  logic [1:0] beat_resp;
  descriptor_t beat_low;
  descriptor_t beat_high;
  logic [WALKS-1:0] waiting_data;
  logic [WALKS-1:0] beat_lane;
  descriptor_t beat_descriptor;
  logic beat_pointer;
  logic beat_leaf;
  logic beat_accept;
  logic unused_inputs;

  // request intake
  logic [WALKS-1:0] slot_free;
  logic free_found;
  logic [2:0] free_slot;
  logic [1:0] grant_bank;
  logic accept;
  logic new_walk;
  logic [2:0] new_slot;

  // next-state values of the registered outputs
  logic [WALKS-1:0] resolve;
  logic [WALKS-1:0] resolved;
  logic [WALKS-1:0] context_requests;
  logic [WALKS-1:0] lookup_requests;
  logic [WALKS-1:0] address_requests;
  logic [WALKS-1:0] result_requests;
  logic [WALKS-1:0] old_active;
  logic [WALKS-1:0] refuse;
  logic [WALKS-1:0] starting;
  logic [WALKS-1:0] following;
  logic [WALKS-1:0] base_load;
  logic [WALKS-1:0] leaf_load;

  logic context_read_next;
  logic cache_lookup_next;
  logic cache_fill_next;
  logic wm_arvalid_next;
  logic [2:0] wm_arid_next;
  logic [47:0] wm_araddr_next;
  logic result_valid_next;
  atu_walk_result_t result_next;
  logic fault_valid_next;
  logic old_walks_next;
  logic [2:0] context_pick;
  logic [2:0] lookup_pick;
  logic [2:0] address_pick;
  logic [2:0] result_pick;

  // lowest request
  function automatic logic [2:0] lowest(input logic [WALKS-1:0] requests);
    lowest = 3'd0;
    for (int index = WALKS - 1; index >= 0; index--) begin
      if (requests[index]) begin
        lowest = 3'(index);
      end
    end
  endfunction

  // first request at or after start
  function automatic logic [2:0] pick_walk(input logic [WALKS-1:0] requests, input logic [2:0] start);
    logic [WALKS-1:0] upper;
    upper = requests & ~((8'd1 << start) - 8'd1);
    pick_walk = (|upper) ? lowest(upper) : lowest(requests);
  endfunction

  // descriptor address of the level being read
  function automatic logic [47:0] descriptor_address(input logic [1:0] level, input logic [47:16] base, input logic [47:16] vpn);
    case (level)
      2'd1: descriptor_address = {base, 7'd0, vpn[47:42], 3'd0};
      2'd2: descriptor_address = {base, vpn[41:29], 3'd0};
      default: descriptor_address = {base, vpn[28:16], 3'd0};
    endcase
  endfunction

  // still before its level-2 outcome, so it can lead a level-2 merge
  function automatic logic before_level2(input walk_state_t state, input logic [1:0] level);
    before_level2 = (state != WALK_IDLE)
                 && (state != WALK_NEW)
                 && (state != WALK_FOLLOW)
                 && (state != WALK_RESULT)
                 && (level != 2'd3);
  endfunction

  assign unused_inputs = ^{wm_rlast, wm_rdata[127:112], wm_rdata[71:67], wm_rdata[63:48], wm_rdata[7:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign wm_rready = running;

  // pick a free slot and a bank
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      slot_free[slot] = (walk[slot].state == WALK_IDLE);
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_slot = 3'd0;
    for (int slot = WALKS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_found = 1'b1;
        free_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    logic found;
    logic [1:0] index;
    found = 1'b0;
    grant_bank = bank_pointer;
    for (int offset = 0; offset < BANKS; offset++) begin
      index = 2'((int'(bank_pointer) + offset) % BANKS);
      if (!found && walk_valid[index]) begin
        found = 1'b1;
        grant_bank = index;
      end
    end
  end

  always_comb begin
    walk_ready = '0;
    if (running && free_found) begin
      walk_ready[grant_bank] = 1'b1;
    end
  end

  assign accept = |(walk_valid & walk_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= 2'd0;
      new_walk <= 1'b0;
    end else begin
      new_walk <= accept;
      if (accept) begin
        bank_pointer <= 2'((int'(grant_bank) + 1) % BANKS);
      end
    end
  end

  always_ff @(posedge clk) begin
    new_slot <= free_slot;
  end

  // Take an R beat only for a walk whose read has been accepted. This drops
  // beats left over from before a core reset.
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      waiting_data[slot] = (walk[slot].state == WALK_DATA);
    end
  end

  // select the descriptor by address bit 3
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      case (walk[slot].level)
        2'd1: beat_lane[slot] = slot_request[slot].vpn[42];
        2'd2: beat_lane[slot] = slot_request[slot].vpn[29];
        default: beat_lane[slot] = slot_request[slot].vpn[16];
      endcase
    end
  end

  assign beat_descriptor = beat_lane[beat_id] ? beat_high : beat_low;

  assign beat_accept = wm_rready && wm_rvalid && waiting_data[wm_rid] && !(beat_valid && (beat_id == wm_rid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= wm_rid;
    beat_resp <= wm_rresp;
    beat_low.base <= wm_rdata[47:16];
    beat_low.peer <= wm_rdata[15:8];
    beat_low.writable <= wm_rdata[2];
    beat_low.table_pointer <= wm_rdata[1];
    beat_low.valid <= wm_rdata[0];
    beat_high.base <= wm_rdata[111:80];
    beat_high.peer <= wm_rdata[79:72];
    beat_high.writable <= wm_rdata[66];
    beat_high.table_pointer <= wm_rdata[65];
    beat_high.valid <= wm_rdata[64];
  end

  // A table pointer below level 3 loads the next base, and a leaf below level 1 loads the page.
  assign beat_pointer = beat_valid && beat_resp == 2'd0 && beat_descriptor.valid && beat_descriptor.table_pointer && walk[beat_id].level != 2'd3;
  assign beat_leaf = beat_valid && beat_resp == 2'd0 && beat_descriptor.valid && !beat_descriptor.table_pointer && walk[beat_id].level != 2'd1;

  // request lists
  // While the walk enable is 0, only a walk that has sent a read asks for the read address channel.
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      context_requests[slot] = (walk[slot].state == WALK_CONTEXT);
      lookup_requests[slot] = (walk[slot].state == WALK_LOOKUP2) || (walk[slot].state == WALK_LOOKUP1);
      address_requests[slot] = (walk[slot].state == WALK_ADDRESS) && (walk_enable || walk[slot].read_sent);
      result_requests[slot] = (walk[slot].state == WALK_RESULT);
    end
  end

  // Refuse every walk that has sent no read while the walk enable is 0. A walk that waits for the context table or
  // the walk cache is refused when the answer arrives, so that no answer is left for a slot taken again.
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      refuse[slot] = !walk_enable && ((walk[slot].state == WALK_NEW)
                                   || (walk[slot].state == WALK_CONTEXT)
                                   || (walk[slot].state == WALK_LOOKUP2)
                                   || (walk[slot].state == WALK_LOOKUP1)
                                   || (walk[slot].state == WALK_FOLLOW)
                                   || (walk[slot].state == WALK_ADDRESS && !walk[slot].read_sent)
                                   || (context_stage2 && context_stage2_slot == 3'(slot))
                                   || (lookup_stage2 && lookup_stage2_slot == 3'(slot)));
    end
  end

  assign context_pick = pick_walk(context_requests, context_pointer);
  assign lookup_pick = pick_walk(lookup_requests, lookup_pointer);
  assign address_pick = pick_walk(address_requests, address_pointer);
  assign result_pick = pick_walk(result_requests, result_pointer);

  // next state of every walk
  always_comb begin
    logic [2:0] slot;
    logic [2:0] leader;
    logic merging;

    slot = 3'd0;
    leader = 3'd0;
    merging = 1'b0;

    for (int index = 0; index < WALKS; index++) begin
      walk_next[index] = walk[index];
    end
    resolve = '0;

    context_read_next = 1'b0;
    cache_lookup_next = 1'b0;
    cache_fill_next = 1'b0;
    wm_arvalid_next = wm_arvalid;
    wm_arid_next = wm_arid;
    wm_araddr_next = wm_araddr;
    result_valid_next = 1'b0;
    fault_valid_next = 1'b0;

    // start a new walk
    if (accept) begin
      slot = free_slot;
      walk_next[slot].state = WALK_NEW;
      walk_next[slot].old = sd_mark_old;
      walk_next[slot].read_sent = 1'b0;
      walk_next[slot].refused = 1'b0;
      walk_next[slot].level = 2'd1;
      walk_next[slot].status = STATUS_OK;
    end

    // context table answer
    if (context_stage2) begin
      slot = context_stage2_slot;
      if (context_valid) begin
        walk_next[slot].state = WALK_LOOKUP2;
      end else begin
        walk_next[slot].status = STATUS_TRANSLATION_FAULT;
        walk_next[slot].level = 2'd0;
        walk_next[slot].state = WALK_RESULT;
        resolve[slot] = 1'b1;
      end
    end

    // walk cache answer
    if (lookup_stage2) begin
      slot = lookup_stage2_slot;
      if (walk[slot].state == WALK_LOOKUP2_WAIT) begin
        if (cache_hit) begin
          walk_next[slot].level = 2'd3;
          walk_next[slot].state = WALK_ADDRESS;
          resolve[slot] = 1'b1;
        end else begin
          walk_next[slot].state = WALK_LOOKUP1;
        end
      end else begin
        if (cache_hit) begin
          walk_next[slot].level = 2'd2;
        end
        walk_next[slot].state = WALK_ADDRESS;
      end
    end

    // descriptor from the walk master
    if (beat_valid) begin
      slot = beat_id;
      walk_next[slot].state = WALK_RESULT;
      resolve[slot] = (walk[slot].level != 2'd3);
      if (beat_resp != 2'd0) begin
        walk_next[slot].status = STATUS_BUS_ERROR;
      end else if (!beat_descriptor.valid) begin
        walk_next[slot].status = STATUS_TRANSLATION_FAULT;
      end else if (beat_descriptor.table_pointer) begin
        if (walk[slot].level == 2'd3) begin
          walk_next[slot].status = STATUS_TRANSLATION_FAULT;
        end else begin
          walk_next[slot].level = walk[slot].level + 2'd1;
          walk_next[slot].state = WALK_ADDRESS;
          resolve[slot] = (walk[slot].level == 2'd2);
          cache_fill_next = !walk[slot].old && !sd_mark_old;
        end
      end else if (walk[slot].level == 2'd1) begin
        walk_next[slot].status = STATUS_TRANSLATION_FAULT;
      end
    end

    // read address channel
    if (wm_arvalid && wm_arready) begin
      walk_next[wm_arid].state = WALK_DATA;
      wm_arvalid_next = 1'b0;
    end
    if ((!wm_arvalid || wm_arready) && (|address_requests)) begin
      slot = address_pick;
      walk_next[slot].state = WALK_ISSUE;
      walk_next[slot].read_sent = 1'b1;
      wm_arvalid_next = 1'b1;
      wm_arid_next = slot;
      wm_araddr_next = descriptor_address(walk[slot].level, slot_base[slot], slot_request[slot].vpn);
    end

    // context table read
    if ((|context_requests) && walk_enable) begin
      slot = context_pick;
      walk_next[slot].state = WALK_CONTEXT_WAIT;
      context_read_next = 1'b1;
    end

    // Issue no lookup in the cycle that carries a fill, because the walk
    // cache has one SRAM port.
    if ((|lookup_requests) && !cache_fill_next && walk_enable) begin
      slot = lookup_pick;
      walk_next[slot].state = (walk[slot].state == WALK_LOOKUP2) ? WALK_LOOKUP2_WAIT : WALK_LOOKUP1_WAIT;
      cache_lookup_next = 1'b1;
    end

    // send one result
    if (|result_requests) begin
      slot = result_pick;
      walk_next[slot].state = WALK_IDLE;
      result_valid_next = 1'b1;
      fault_valid_next = (walk[slot].status != STATUS_OK) && !walk[slot].refused;
    end

    // A new walk joins a walk of the same context and 512 MB region that has
    // not had its level-2 outcome yet.
    if (new_walk) begin
      for (int other = WALKS - 1; other >= 0; other--) begin
        if (before_level2(walk[other].state, walk[other].level) && !walk[other].old
            && (slot_request[other].ctx == slot_request[new_slot].ctx)
            && (slot_request[other].vpn[47:29] == slot_request[new_slot].vpn[47:29])) begin
          merging = 1'b1;
          leader = 3'(other);
        end
      end
      merging = merging && !sd_mark_old;
      walk_next[new_slot].leader = leader;
      walk_next[new_slot].state = merging ? WALK_FOLLOW : WALK_CONTEXT;
    end

    // Followers take the level-2 outcome from the leader registers in the
    // cycle after the leader has it, so the copy starts at flops.
    for (int index = 0; index < WALKS; index++) begin
      leader = walk[index].leader;
      if (following[index]) begin
        walk_next[index].state = walk[leader].state;
        walk_next[index].level = walk[leader].level;
        walk_next[index].status = walk[leader].status;
      end
    end

    // answer refused walks with a translation fault, not logged
    for (int index = 0; index < WALKS; index++) begin
      if (refuse[index]) begin
        walk_next[index].state = WALK_RESULT;
        walk_next[index].status = STATUS_TRANSLATION_FAULT;
        walk_next[index].refused = 1'b1;
      end
    end

    // mark old walks
    for (int index = 0; index < WALKS; index++) begin
      if (sd_mark_old) begin
        walk_next[index].old = 1'b1;
      end
    end
  end

  // Raise old_walks at the mark edge and drop it one cycle after the last
  // old result has left the output register.
  always_comb begin
    for (int index = 0; index < WALKS; index++) begin
      old_active[index] = (walk[index].state != WALK_IDLE) && (walk[index].old || sd_mark_old);
    end
  end

  assign old_walks_next = (|old_active) || (accept && sd_mark_old) || (result_valid && !result.refill);

  // walk slot state
  always_ff @(posedge clk) begin
    for (int index = 0; index < WALKS; index++) begin
      walk[index] <= walk_next[index];
      if (!rst_n) begin
        walk[index].state <= WALK_IDLE;
        walk[index].old <= 1'b0;
      end
    end
  end

  // slot data events
  always_comb begin
    for (int index = 0; index < WALKS; index++) begin
      starting[index] = accept && free_slot == 3'(index);
      following[index] = walk[index].state == WALK_FOLLOW && resolved[walk[index].leader];
      base_load[index] = (context_stage2 && context_stage2_slot == 3'(index) && context_valid)
                      || (lookup_stage2 && lookup_stage2_slot == 3'(index) && cache_hit)
                      || (beat_pointer && beat_id == 3'(index))
                      || following[index];
      leaf_load[index] = starting[index] || (beat_leaf && beat_id == 3'(index)) || following[index];
    end
  end

  // slot request
  for (genvar i = 0; i < WALKS; i++) begin : g_request
    logic request_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (starting[i]),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      slot_request[i] <= walk_request[grant_bank];
    end
  end

  // slot table base
  for (genvar i = 0; i < WALKS; i++) begin : g_base
    logic base_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (base_load[i]),
      .test_enable (scan_en),
      .gclk        (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (following[i]) begin
        slot_base[i] <= slot_base[walk[i].leader];
      end else if (beat_pointer && beat_id == 3'(i)) begin
        slot_base[i] <= beat_descriptor.base;
      end else if (lookup_stage2 && lookup_stage2_slot == 3'(i) && cache_hit) begin
        slot_base[i] <= cache_base;
      end else begin
        slot_base[i] <= context_base;
      end
    end
  end

  // slot leaf
  for (genvar i = 0; i < WALKS; i++) begin : g_leaf
    logic leaf_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (leaf_load[i]),
      .test_enable (scan_en),
      .gclk        (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      if (following[i]) begin
        slot_leaf[i] <= slot_leaf[walk[i].leader];
      end else if (beat_leaf && beat_id == 3'(i)) begin
        slot_leaf[i].large_page <= (walk[i].level == 2'd2);
        slot_leaf[i].peer <= beat_descriptor.peer;
        slot_leaf[i].pfn <= beat_descriptor.base[39:16];
        slot_leaf[i].writable <= beat_descriptor.writable;
      end else begin
        slot_leaf[i] <= '0;
      end
    end
  end

  // arbitration pointers and answer tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_pointer <= 3'd0;
      lookup_pointer <= 3'd0;
      address_pointer <= 3'd0;
      result_pointer <= 3'd0;
      resolved <= '0;
      context_stage1 <= 1'b0;
      context_stage2 <= 1'b0;
      lookup_stage1 <= 1'b0;
      lookup_stage2 <= 1'b0;
    end else begin
      if (context_read_next) begin
        context_pointer <= context_pick + 3'd1;
      end
      if (cache_lookup_next) begin
        lookup_pointer <= lookup_pick + 3'd1;
      end
      if ((!wm_arvalid || wm_arready) && (|address_requests)) begin
        address_pointer <= address_pick + 3'd1;
      end
      if (result_valid_next) begin
        result_pointer <= result_pick + 3'd1;
      end
      resolved <= resolve;
      context_stage1 <= context_read;
      context_stage2 <= context_stage1;
      lookup_stage1 <= cache_lookup;
      lookup_stage2 <= lookup_stage1;
    end
  end

  always_ff @(posedge clk) begin
    context_stage1_slot <= context_slot;
    context_stage2_slot <= context_stage1_slot;
    lookup_stage1_slot <= lookup_slot;
    lookup_stage2_slot <= lookup_stage1_slot;
  end

  // registered outputs
  // The read address stays on multiplexers, because it loads on wm_arready in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_read <= 1'b0;
      cache_lookup <= 1'b0;
      cache_fill <= 1'b0;
      wm_arvalid <= 1'b0;
      wm_arid <= 3'd0;
      wm_araddr <= 48'd0;
      result_valid <= 1'b0;
      fault_valid <= 1'b0;
      old_walks <= 1'b0;
    end else begin
      context_read <= context_read_next;
      cache_lookup <= cache_lookup_next;
      cache_fill <= cache_fill_next;
      wm_arvalid <= wm_arvalid_next;
      wm_arid <= wm_arid_next;
      wm_araddr <= wm_araddr_next;
      result_valid <= result_valid_next;
      fault_valid <= fault_valid_next;
      old_walks <= old_walks_next;
    end
  end

  // context table read
  logic context_clk;

  atu_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_read_next || !rst_n),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      context_index <= 7'd0;
      context_slot <= 3'd0;
    end else begin
      context_index <= slot_request[context_pick].ctx;
      context_slot <= context_pick;
    end
  end

  // walk cache lookup
  logic lookup_clk;

  atu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (cache_lookup_next || !rst_n),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      cache_level <= 1'b0;
      cache_ctx <= 7'd0;
      cache_vpn <= '0;
      lookup_slot <= 3'd0;
    end else begin
      cache_level <= (walk[lookup_pick].state == WALK_LOOKUP2);
      cache_ctx <= slot_request[lookup_pick].ctx;
      cache_vpn <= slot_request[lookup_pick].vpn[47:29];
      lookup_slot <= lookup_pick;
    end
  end

  // walk cache fill
  // The fill fields load with every table pointer, an old walk's included, as cache_fill alone says whether it is written.
  logic fill_clk;

  atu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat_pointer || !rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      cache_fill_level <= 1'b0;
      cache_fill_ctx <= 7'd0;
      cache_fill_vpn <= '0;
      cache_fill_base <= '0;
    end else begin
      cache_fill_level <= (walk[beat_id].level == 2'd2);
      cache_fill_ctx <= slot_request[beat_id].ctx;
      cache_fill_vpn <= slot_request[beat_id].vpn[47:29];
      cache_fill_base <= beat_descriptor.base;
    end
  end

  // form the result
  always_comb begin
    result_next.bank = slot_request[result_pick].bank;
    result_next.entry = slot_request[result_pick].entry;
    result_next.status = walk[result_pick].status;
    result_next.refill = !walk[result_pick].old && !sd_mark_old;
    result_next.large_page = 1'b0;
    result_next.peer = 8'd0;
    result_next.pfn = 24'd0;
    result_next.writable = 1'b0;
    if (walk[result_pick].status == STATUS_OK) begin
      result_next.large_page = slot_leaf[result_pick].large_page;
      result_next.peer = slot_leaf[result_pick].peer;
      result_next.pfn = slot_leaf[result_pick].large_page ? {slot_leaf[result_pick].pfn[39:29], slot_request[result_pick].vpn[28:16]} : slot_leaf[result_pick].pfn;
      result_next.writable = slot_leaf[result_pick].writable;
    end
  end

  // result and fault record
  logic result_clk;

  atu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid_next || !rst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result <= '0;
      fault_status <= 2'd0;
      fault_level <= 2'd0;
      fault_ctx <= 7'd0;
      fault_vpn <= '0;
    end else begin
      result <= result_next;
      fault_status <= walk[result_pick].status;
      fault_level <= walk[result_pick].level;
      fault_ctx <= slot_request[result_pick].ctx;
      fault_vpn <= slot_request[result_pick].vpn;
    end
  end

endmodule
