// TLB bank

module atu_tlb_bank
  import atu_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_valid,
  input  atu_request_t request,
  output logic ready,
  output logic hit_valid,
  output atu_result_t hit_result,
  output logic [1:0] hit_port,
  output logic answer_valid,
  output atu_answer_t answer,
  output logic [1:0] answer_port,
  input  logic answer_ready,
  output logic walk_valid,
  output atu_walk_request_t walk_request,
  input  logic walk_ready,
  input  logic result_valid,
  input  atu_walk_result_t result,
  input  logic walk_enable,
  input  logic sd_mark_old,
  input  atu_shootdown_t sd_command,
  input  logic sd_invalidate,
  output logic sd_invalidate_done
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SET_LOW = 16 + BANK_BITS;

  // valid and pseudo-LRU bits
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][6:0] lru;

  // ways
  logic [WAYS-1:0] sram_enable;
  logic [WAYS-1:0] sram_write;
  logic [6:0] sram_address;
  atu_tlb_entry_t write_data;
  atu_tlb_entry_t [WAYS-1:0] sram_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    atu_sram_128x64 u_sram (
      .clk(clk),
      .ce(sram_enable[way]),
      .we(sram_write[way]),
      .addr(sram_address),
      .wdata(write_data),
      .rdata(sram_data[way])
    );
  end

  // shootdown scan stages, read ahead of the lookup stages
  logic do_scan;
  logic scan_check;
  logic command_all;
  logic command_page;
  logic command_scan;
  logic [6:0] command_ctx;
  logic [47:24] command_vpn;
  logic [6:0] command_set;

  // E3 set index and valid bits
  logic [6:0] request_set;
  logic stage3_valid;
  atu_request_t stage3_request;
  logic [WAYS-1:0] stage3_ways;
  logic stage3_clk;

  assign request_set = request.va[SET_LOW +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= request_valid;
    end
  end

  // A scan read compares every way, valid or not, because clearing an invalid way changes nothing.
  always_ff @(posedge clk) begin
    stage3_ways <= do_scan ? {WAYS{1'b1}} : valid[request_set] & {WAYS{request_valid}};
  end

  atu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_request <= request;
  end

  // E4 tag compare and select
  logic [WAYS-1:0] tag_hit;
  logic [6:0] key_ctx;
  logic [47:24] key_vpn;
  logic match_page;
  logic [1:0][7:0] half_peer;
  logic [1:0][39:16] half_pfn;
  logic [1:0] half_writable;
  logic [7:0] selected_peer;
  logic [39:16] selected_pfn;
  logic selected_writable;
  logic stage4_valid;
  atu_request_t stage4_request;
  logic [WAYS-1:0] stage4_hit;
  logic [7:0] stage4_peer;
  logic [39:16] stage4_pfn;
  logic stage4_writable;
  logic stage4_clk;

  // choose the key of a lookup or of a scan
  // A context scan masks the page bits.
  assign key_ctx = scan_check ? command_ctx : stage3_request.ctx;
  assign key_vpn = scan_check ? command_vpn : stage3_request.va[47:24];
  assign match_page = !scan_check || command_page;

  // compare in the channel that each half's pins face
  for (genvar half = 0; half < 2; half++) begin : g_half
    atu_way_compare u_compare (
      .way_data          (sram_data[4 * half +: 4]),
      .way_valid         (stage3_ways[4 * half +: 4]),
      .key_ctx           (key_ctx),
      .key_vpn           (key_vpn),
      .match_page        (match_page),
      .match             (tag_hit[4 * half +: 4]),
      .selected_peer     (half_peer[half]),
      .selected_pfn      (half_pfn[half]),
      .selected_writable (half_writable[half])
    );
  end

  // join the halves
  // A page is held in one way at most, so at most one half has a match.
  assign selected_peer = half_peer[0] | half_peer[1];
  assign selected_pfn = half_pfn[0] | half_pfn[1];
  assign selected_writable = |half_writable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  atu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_request <= stage3_request;
    stage4_hit <= tag_hit;
    stage4_peer <= selected_peer;
    stage4_pfn <= selected_pfn;
    stage4_writable <= selected_writable;
  end

  // E5 miss detection
  logic tlb_hit;
  logic miss_valid;
  logic bypass_hit;
  logic [7:0] bypass_peer;
  logic [39:16] bypass_pfn;
  logic bypass_writable;
  logic found;
  logic [7:0] found_peer;
  logic [39:16] found_pfn;
  logic denied;

  assign tlb_hit = |stage4_hit;
  assign miss_valid = stage4_valid && !tlb_hit;
  assign found = tlb_hit || bypass_hit;
  assign found_peer = tlb_hit ? stage4_peer : bypass_peer;
  assign found_pfn = tlb_hit ? stage4_pfn : bypass_pfn;
  assign denied = stage4_request.write && !(tlb_hit ? stage4_writable : bypass_writable);

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= stage4_valid && found;
    end
  end

  logic result_clk;

  atu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit_port <= stage4_request.port;
    hit_result.slot <= stage4_request.slot;
    hit_result.status <= denied ? STATUS_PERMISSION_FAULT : STATUS_OK;
    hit_result.peer <= denied ? '0 : found_peer;
    hit_result.pa <= denied ? '0 : {found_pfn, stage4_request.va[15:0]};
  end

  // miss queue
  logic [3:0] free_count;
  logic refill_valid;
  logic [2:0] refill_entry;
  logic [6:0] refill_set;
  atu_tlb_entry_t refill_word;
  logic do_write;
  logic [2:0] write_entry;

  atu_miss_queue #(
    .BANKS(BANKS),
    .BANK_INDEX(BANK_INDEX)
  ) u_miss_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_ctx(stage3_request.ctx),
    .lookup_vpn(stage3_request.va[47:16]),
    .miss_valid(miss_valid),
    .miss_request(stage4_request),
    .bypass_hit(bypass_hit),
    .bypass_peer(bypass_peer),
    .bypass_pfn(bypass_pfn),
    .bypass_writable(bypass_writable),
    .free_count(free_count),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_set(refill_set),
    .refill_word(refill_word),
    .refill_written(do_write),
    .refill_written_entry(write_entry),
    .walk_enable(walk_enable),
    .walk_valid(walk_valid),
    .walk_request(walk_request),
    .walk_ready(walk_ready),
    .result_valid(result_valid),
    .result(result),
    .answer_valid(answer_valid),
    .answer(answer),
    .answer_port(answer_port),
    .answer_ready(answer_ready),
    .sd_mark_old(sd_mark_old)
  );

  // copy the shootdown command
  logic command_taken;
  logic command_clk;
  logic [BANK_BITS-1:0] page_bank;

  assign page_bank = sd_command.vpn[16 +: BANK_BITS] ^ sd_command.vpn[25 +: BANK_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_taken <= 1'b0;
    end else begin
      command_taken <= sd_invalidate;
    end
  end

  // The command bus comes from across the die, so it is copied once here and the clear masks are built from the copy.
  atu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (sd_invalidate),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_all <= sd_command.kind == SHOOTDOWN_ALL || sd_command.kind == 2'd3;
    command_page <= sd_command.kind == SHOOTDOWN_PAGE;
    command_scan <= sd_command.kind == SHOOTDOWN_CONTEXT || (sd_command.kind == SHOOTDOWN_PAGE && page_bank == BANK_BITS'(BANK_INDEX));
    command_ctx <= sd_command.ctx;
    command_vpn <= sd_command.vpn[47:24];
    command_set <= sd_command.vpn[SET_LOW +: 7];
  end

  // shootdown scope
  logic flash_clear;
  logic scan_start;

  assign flash_clear = command_taken && command_all;
  assign scan_start = command_taken && command_scan;

  // claim a gap for a refill write or a scan read
  logic scan_active;
  logic [6:0] scan_pointer;
  logic claim_write;
  logic choose_write;
  logic claim_scan;
  logic want_write;
  logic want_scan;
  logic [1:0] in_flight;
  logic room;

  // Only one refill is in the claim, choose and write stages at a time, so the victim is chosen after the previous write.
  assign want_write = refill_valid && !claim_write && !choose_write && !do_write && !sd_mark_old;

  // Hold a scan back while a refill is wanted or claimed, so that no scan reads in the refill's write cycle and no
  // refill is written between a scan's read and its clear.
  assign want_scan = scan_active && !want_write && !claim_write;

  // Keep room for every request that may still miss after this edge, plus the grant of this cycle, which only a
  // high ready allows.
  assign in_flight = 2'(request_valid) + 2'(stage3_valid) + 2'(stage4_valid);
  assign room = free_count > 4'(in_flight) + 4'(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      claim_write <= 1'b0;
      choose_write <= 1'b0;
      claim_scan <= 1'b0;
      do_write <= 1'b0;
      do_scan <= 1'b0;
      scan_check <= 1'b0;
    end else begin
      ready <= room && !claim_write && !want_scan;
      claim_write <= want_write;
      choose_write <= claim_write && !sd_mark_old;
      do_write <= choose_write && !sd_mark_old;
      claim_scan <= want_scan;
      do_scan <= claim_scan;
      scan_check <= do_scan;
    end
  end

  // step the scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
    end else if (want_scan && (command_page || scan_pointer == 7'd127)) begin
      scan_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_pointer <= command_page ? command_set : 7'd0;
    end else if (want_scan) begin
      scan_pointer <= scan_pointer + 7'd1;
    end
  end

  // carry the set through the stages
  logic [6:0] claim_set;
  logic [6:0] choose_set;
  logic [6:0] do_set;
  logic [6:0] check_set;
  logic claim_last;
  logic do_last;
  logic check_last;
  logic [WAYS-1:0] set_valid;
  logic [6:0] set_lru;
  logic [WAYS-1:0] write_way;
  logic [2:0] write_index;
  logic [WAYS-1:0] victim;
  logic [2:0] victim_index;
  logic refill_clk;
  logic claim_clk;
  logic choose_clk;

  always_ff @(posedge clk) begin
    claim_set <= want_write ? refill_set : scan_pointer;
    claim_last <= command_page || scan_pointer == 7'd127;
    choose_set <= claim_set;
    do_set <= choose_write ? choose_set : claim_set;
    do_last <= claim_last;
    check_set <= do_set;
    check_last <= do_last;
  end

  // Load the refill word whenever no refill is in the stages, because the
  // shootdown mark that also holds it back comes from the command port.
  atu_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_valid && !claim_write && !choose_write && !do_write),
    .test_enable (scan_en),
    .gclk        (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    write_entry <= refill_entry;
    write_data <= refill_word;
  end

  atu_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim_write),
    .test_enable (scan_en),
    .gclk        (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    set_valid <= valid[claim_set];
    set_lru <= lru[claim_set];
  end

  atu_clock_gate u_choose_gate (
    .clk         (clk),
    .enable      (choose_write),
    .test_enable (scan_en),
    .gclk        (choose_clk)
  );

  always_ff @(posedge choose_clk) begin
    write_way <= victim;
    write_index <= victim_index;
  end

  // choose the victim, an invalid way first
  logic [2:0] tree_way;

  always_comb begin
    tree_way[2] = set_lru[0];
    tree_way[1] = set_lru[3'd1 + 3'(tree_way[2])];
    tree_way[0] = set_lru[3'd3 + 3'(tree_way[2:1])];
    victim_index = tree_way;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_valid[way]) begin
        victim_index = 3'(way);
      end
    end
    victim = '0;
    victim[victim_index] = 1'b1;
  end

  // drive the ways
  assign sram_address = (do_write || do_scan) ? do_set : request_set;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      sram_enable[way] = request_valid || do_scan || (do_write && write_way[way]);
      sram_write[way] = do_write && write_way[way];
    end
  end

  // take the scanned set's matches from the channels
  logic clear_valid;
  logic clear_last;
  logic [6:0] clear_set;
  logic [WAYS-1:0] clear_ways;
  logic clear_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= scan_check;
    end
  end

  atu_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (scan_check),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_set <= check_set;
    clear_last <= check_last;
    clear_ways <= tag_hit;
  end

  // report the end of the invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_invalidate_done <= 1'b0;
    end else begin
      sd_invalidate_done <= (command_taken && !command_scan) || (clear_valid && clear_last);
    end
  end

  // LRU bits on the path of a way
  function automatic logic [6:0] touch_mask(input logic [2:1] way);
    logic [6:0] mask;
    mask = '0;
    mask[0] = 1'b1;
    mask[3'd1 + 3'(way[2])] = 1'b1;
    mask[3'd3 + 3'(way[2:1])] = 1'b1;
    return mask;
  endfunction

  function automatic logic [6:0] touch_value(input logic [2:0] way);
    logic [6:0] value;
    value = '0;
    value[0] = !way[2];
    value[3'd1 + 3'(way[2])] = !way[1];
    value[3'd3 + 3'(way[2:1])] = !way[0];
    return value;
  endfunction

  // LRU touch of a hit and of a refill
  logic [2:0] hit_way;
  logic touch_hit;
  logic [6:0] hit_set;
  logic [6:0] hit_mask;
  logic [6:0] hit_value;
  logic [6:0] write_mask;
  logic [6:0] write_value;
  logic [SETS-1:0][6:0] lru_next;

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (stage4_hit[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  assign touch_hit = stage4_valid && tlb_hit;
  assign hit_set = stage4_request.va[SET_LOW +: 7];
  assign hit_mask = touch_mask(hit_way[2:1]);
  assign hit_value = touch_value(hit_way);
  assign write_mask = touch_mask(write_index[2:1]);
  assign write_value = touch_value(write_index);

  // Each touch writes only the three bits on its path, so lookups in flight need no forwarded bits.
  // A hit is applied after a refill of the same set, because it is the later access.
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      lru_next[set] = lru[set];
      if (do_write && do_set == 7'(set)) begin
        lru_next[set] = (lru_next[set] & ~write_mask) | write_value;
      end
      if (touch_hit && hit_set == 7'(set)) begin
        lru_next[set] = (lru_next[set] & ~hit_mask) | hit_value;
      end
    end
  end

  // update valid and LRU bits
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!rst_n || flash_clear) begin
        valid[set] <= '0;
      end else begin
        valid[set] <= (valid[set] & ~(clear_ways & {WAYS{clear_valid && clear_set == 7'(set)}})) | (write_way & {WAYS{do_write && do_set == 7'(set)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      lru <= lru_next;
    end
  end

endmodule
