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
    logic [1:0] bank;
    logic [2:0] entry;
    logic [6:0] ctx;
    logic [47:16] vpn;
    logic [1:0] level;
    logic [47:16] base;
    logic [2:0] leader;
    logic [1:0] status;
    logic large_page;
    logic [7:0] peer;
    logic [39:16] pfn;
    logic writable;
  } walk_t;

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

  logic context_read_next;
  logic [6:0] context_index_next;
  logic [2:0] context_slot_next;
  logic cache_lookup_next;
  logic cache_level_next;
  logic [6:0] cache_ctx_next;
  logic [47:29] cache_vpn_next;
  logic [2:0] lookup_slot_next;
  logic cache_fill_next;
  logic cache_fill_level_next;
  logic [6:0] cache_fill_ctx_next;
  logic [47:29] cache_fill_vpn_next;
  logic [47:16] cache_fill_base_next;
  logic wm_arvalid_next;
  logic [2:0] wm_arid_next;
  logic [47:0] wm_araddr_next;
  logic result_valid_next;
  atu_walk_result_t result_next;
  logic fault_valid_next;
  logic [1:0] fault_status_next;
  logic [1:0] fault_level_next;
  logic [6:0] fault_ctx_next;
  logic [47:16] fault_vpn_next;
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
        2'd1: beat_lane[slot] = walk[slot].vpn[42];
        2'd2: beat_lane[slot] = walk[slot].vpn[29];
        default: beat_lane[slot] = walk[slot].vpn[16];
      endcase
    end
  end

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

  // request lists
  always_comb begin
    for (int slot = 0; slot < WALKS; slot++) begin
      context_requests[slot] = (walk[slot].state == WALK_CONTEXT);
      lookup_requests[slot] = (walk[slot].state == WALK_LOOKUP2) || (walk[slot].state == WALK_LOOKUP1);
      address_requests[slot] = (walk[slot].state == WALK_ADDRESS);
      result_requests[slot] = (walk[slot].state == WALK_RESULT);
    end
  end

  assign context_pick = pick_walk(context_requests, context_pointer);
  assign lookup_pick = pick_walk(lookup_requests, lookup_pointer);
  assign address_pick = pick_walk(address_requests, address_pointer);
  assign result_pick = pick_walk(result_requests, result_pointer);

  // next state of every walk
  always_comb begin
    descriptor_t descriptor;
    logic [2:0] slot;
    logic [2:0] leader;
    logic merging;

    descriptor = beat_low;
    slot = 3'd0;
    leader = 3'd0;
    merging = 1'b0;

    for (int index = 0; index < WALKS; index++) begin
      walk_next[index] = walk[index];
    end
    resolve = '0;

    context_read_next = 1'b0;
    context_index_next = context_index;
    context_slot_next = context_slot;
    cache_lookup_next = 1'b0;
    cache_level_next = cache_level;
    cache_ctx_next = cache_ctx;
    cache_vpn_next = cache_vpn;
    lookup_slot_next = lookup_slot;
    cache_fill_next = 1'b0;
    cache_fill_level_next = cache_fill_level;
    cache_fill_ctx_next = cache_fill_ctx;
    cache_fill_vpn_next = cache_fill_vpn;
    cache_fill_base_next = cache_fill_base;
    wm_arvalid_next = wm_arvalid;
    wm_arid_next = wm_arid;
    wm_araddr_next = wm_araddr;
    result_valid_next = 1'b0;
    result_next = result;
    fault_valid_next = 1'b0;
    fault_status_next = fault_status;
    fault_level_next = fault_level;
    fault_ctx_next = fault_ctx;
    fault_vpn_next = fault_vpn;

    // start a new walk
    if (accept) begin
      slot = free_slot;
      walk_next[slot].state = WALK_NEW;
      walk_next[slot].old = sd_mark_old;
      walk_next[slot].bank = walk_request[grant_bank].bank;
      walk_next[slot].entry = walk_request[grant_bank].entry;
      walk_next[slot].ctx = walk_request[grant_bank].ctx;
      walk_next[slot].vpn = walk_request[grant_bank].vpn;
      walk_next[slot].level = 2'd1;
      walk_next[slot].status = STATUS_OK;
      walk_next[slot].large_page = 1'b0;
      walk_next[slot].peer = 8'd0;
      walk_next[slot].pfn = 24'd0;
      walk_next[slot].writable = 1'b0;
    end

    // context table answer
    if (context_stage2) begin
      slot = context_stage2_slot;
      if (context_valid) begin
        walk_next[slot].base = context_base;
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
          walk_next[slot].base = cache_base;
          walk_next[slot].level = 2'd3;
          walk_next[slot].state = WALK_ADDRESS;
          resolve[slot] = 1'b1;
        end else begin
          walk_next[slot].state = WALK_LOOKUP1;
        end
      end else begin
        if (cache_hit) begin
          walk_next[slot].base = cache_base;
          walk_next[slot].level = 2'd2;
        end
        walk_next[slot].state = WALK_ADDRESS;
      end
    end

    // descriptor from the walk master
    if (beat_valid) begin
      slot = beat_id;
      descriptor = beat_lane[slot] ? beat_high : beat_low;
      walk_next[slot].state = WALK_RESULT;
      resolve[slot] = (walk[slot].level != 2'd3);
      if (beat_resp != 2'd0) begin
        walk_next[slot].status = STATUS_BUS_ERROR;
      end else if (!descriptor.valid) begin
        walk_next[slot].status = STATUS_TRANSLATION_FAULT;
      end else if (descriptor.table_pointer) begin
        if (walk[slot].level == 2'd3) begin
          walk_next[slot].status = STATUS_TRANSLATION_FAULT;
        end else begin
          walk_next[slot].base = descriptor.base;
          walk_next[slot].level = walk[slot].level + 2'd1;
          walk_next[slot].state = WALK_ADDRESS;
          resolve[slot] = (walk[slot].level == 2'd2);
          cache_fill_next = !walk[slot].old && !sd_mark_old;
          cache_fill_level_next = (walk[slot].level == 2'd2);
          cache_fill_ctx_next = walk[slot].ctx;
          cache_fill_vpn_next = walk[slot].vpn[47:29];
          cache_fill_base_next = descriptor.base;
        end
      end else if (walk[slot].level == 2'd1) begin
        walk_next[slot].status = STATUS_TRANSLATION_FAULT;
      end else begin
        walk_next[slot].large_page = (walk[slot].level == 2'd2);
        walk_next[slot].peer = descriptor.peer;
        walk_next[slot].pfn = descriptor.base[39:16];
        walk_next[slot].writable = descriptor.writable;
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
      wm_arvalid_next = 1'b1;
      wm_arid_next = slot;
      wm_araddr_next = descriptor_address(walk[slot].level, walk[slot].base, walk[slot].vpn);
    end

    // context table read
    if (|context_requests) begin
      slot = context_pick;
      walk_next[slot].state = WALK_CONTEXT_WAIT;
      context_read_next = 1'b1;
      context_index_next = walk[slot].ctx;
      context_slot_next = slot;
    end

    // Issue no lookup in the cycle that carries a fill, because the walk
    // cache has one SRAM port.
    if ((|lookup_requests) && !cache_fill_next) begin
      slot = lookup_pick;
      walk_next[slot].state = (walk[slot].state == WALK_LOOKUP2) ? WALK_LOOKUP2_WAIT : WALK_LOOKUP1_WAIT;
      cache_lookup_next = 1'b1;
      cache_level_next = (walk[slot].state == WALK_LOOKUP2);
      cache_ctx_next = walk[slot].ctx;
      cache_vpn_next = walk[slot].vpn[47:29];
      lookup_slot_next = slot;
    end

    // send one result
    if (|result_requests) begin
      slot = result_pick;
      walk_next[slot].state = WALK_IDLE;
      result_valid_next = 1'b1;
      result_next.bank = walk[slot].bank;
      result_next.entry = walk[slot].entry;
      result_next.status = walk[slot].status;
      result_next.refill = !walk[slot].old && !sd_mark_old;
      result_next.large_page = 1'b0;
      result_next.peer = 8'd0;
      result_next.pfn = 24'd0;
      result_next.writable = 1'b0;
      if (walk[slot].status == STATUS_OK) begin
        result_next.large_page = walk[slot].large_page;
        result_next.peer = walk[slot].peer;
        result_next.pfn = walk[slot].large_page ? {walk[slot].pfn[39:29], walk[slot].vpn[28:16]} : walk[slot].pfn;
        result_next.writable = walk[slot].writable;
      end else begin
        fault_valid_next = 1'b1;
      end
      fault_status_next = walk[slot].status;
      fault_level_next = walk[slot].level;
      fault_ctx_next = walk[slot].ctx;
      fault_vpn_next = walk[slot].vpn;
    end

    // A new walk joins a walk of the same context and 512 MB region that has
    // not had its level-2 outcome yet.
    if (new_walk) begin
      for (int other = WALKS - 1; other >= 0; other--) begin
        if (before_level2(walk[other].state, walk[other].level) && !walk[other].old
            && (walk[other].ctx == walk[new_slot].ctx)
            && (walk[other].vpn[47:29] == walk[new_slot].vpn[47:29])) begin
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
      if ((walk[index].state == WALK_FOLLOW) && resolved[leader]) begin
        walk_next[index].state = walk[leader].state;
        walk_next[index].level = walk[leader].level;
        walk_next[index].base = walk[leader].base;
        walk_next[index].status = walk[leader].status;
        walk_next[index].large_page = walk[leader].large_page;
        walk_next[index].peer = walk[leader].peer;
        walk_next[index].pfn = walk[leader].pfn;
        walk_next[index].writable = walk[leader].writable;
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

  // walk slots
  always_ff @(posedge clk) begin
    for (int index = 0; index < WALKS; index++) begin
      walk[index] <= walk_next[index];
      if (!rst_n) begin
        walk[index].state <= WALK_IDLE;
        walk[index].old <= 1'b0;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_read <= 1'b0;
      context_index <= 7'd0;
      context_slot <= 3'd0;
      cache_lookup <= 1'b0;
      cache_level <= 1'b0;
      cache_ctx <= 7'd0;
      cache_vpn <= '0;
      lookup_slot <= 3'd0;
      cache_fill <= 1'b0;
      cache_fill_level <= 1'b0;
      cache_fill_ctx <= 7'd0;
      cache_fill_vpn <= '0;
      cache_fill_base <= '0;
      wm_arvalid <= 1'b0;
      wm_arid <= 3'd0;
      wm_araddr <= 48'd0;
      result_valid <= 1'b0;
      result <= '0;
      fault_valid <= 1'b0;
      fault_status <= 2'd0;
      fault_level <= 2'd0;
      fault_ctx <= 7'd0;
      fault_vpn <= '0;
      old_walks <= 1'b0;
    end else begin
      context_read <= context_read_next;
      context_index <= context_index_next;
      context_slot <= context_slot_next;
      cache_lookup <= cache_lookup_next;
      cache_level <= cache_level_next;
      cache_ctx <= cache_ctx_next;
      cache_vpn <= cache_vpn_next;
      lookup_slot <= lookup_slot_next;
      cache_fill <= cache_fill_next;
      cache_fill_level <= cache_fill_level_next;
      cache_fill_ctx <= cache_fill_ctx_next;
      cache_fill_vpn <= cache_fill_vpn_next;
      cache_fill_base <= cache_fill_base_next;
      wm_arvalid <= wm_arvalid_next;
      wm_arid <= wm_arid_next;
      wm_araddr <= wm_araddr_next;
      result_valid <= result_valid_next;
      result <= result_next;
      fault_valid <= fault_valid_next;
      fault_status <= fault_status_next;
      fault_level <= fault_level_next;
      fault_ctx <= fault_ctx_next;
      fault_vpn <= fault_vpn_next;
      old_walks <= old_walks_next;
    end
  end

endmodule
