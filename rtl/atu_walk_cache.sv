// Walk cache

module atu_walk_cache
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lookup,
  input  logic level,
  input  logic [6:0] ctx,
  input  logic [47:29] vpn,
  output logic hit,
  output logic [47:16] base,
  input  logic fill,
  input  logic fill_level,
  input  logic [6:0] fill_ctx,
  input  logic [47:29] fill_vpn,
  input  logic [47:16] fill_base,
  input  logic clear
);

  localparam int CACHE_WAYS = 4;
  localparam int CACHE_SETS = 256;

  // entry word
  typedef struct packed {
    logic [4:0] spare;
    logic level;
    logic [6:0] ctx;
    logic [47:29] vpn;
    logic [47:16] base;
  } cache_entry_t;

  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0] valid;
  logic [1:0] replace_pointer;

  logic [47:29] lookup_vpn;
  logic [47:29] fill_key_vpn;
  logic [7:0] lookup_set;
  logic [7:0] fill_set;
  logic lookup_taken;

  logic [CACHE_WAYS-1:0] fill_set_valid;
  logic [1:0] victim;

  logic [CACHE_WAYS-1:0] way_enable;
  logic [7:0] sram_address;
  cache_entry_t fill_entry;
  logic [CACHE_WAYS-1:0][63:0] way_data;

  logic lookup_pending;
  logic [CACHE_WAYS-1:0] pending_valid;
  logic pending_level;
  logic [6:0] pending_ctx;
  logic [47:29] pending_vpn;

  cache_entry_t [CACHE_WAYS-1:0] way_entry;
  logic [CACHE_WAYS-1:0] way_match;
  logic [CACHE_WAYS-1:0] way_first;
  logic [47:16] hit_base;

  // mask level-0 keys to vpn[47:42]
  assign lookup_vpn = level ? vpn : {vpn[47:42], 13'd0};
  assign fill_key_vpn = fill_level ? fill_vpn : {fill_vpn[47:42], 13'd0};

  // Level-1 pointers use set vpn[36:29] xor ctx and level-0 pointers use
  // {vpn[47:42], 2'b11} xor ctx. The constant keeps a context's first level-0
  // pointer out of the set of its first level-1 pointer.
  assign lookup_set = level ? (vpn[36:29] ^ {1'b0, ctx}) : ({vpn[47:42], 2'b11} ^ {1'b0, ctx});
  assign fill_set = fill_level ? (fill_vpn[36:29] ^ {1'b0, fill_ctx}) : ({fill_vpn[47:42], 2'b11} ^ {1'b0, fill_ctx});

  // A fill owns the SRAM port, so a lookup in the same cycle reports a miss.
  assign lookup_taken = lookup & ~fill;

  // choose the fill way
  assign fill_set_valid = valid[fill_set];

  always_comb begin
    victim = replace_pointer;
    for (int way = CACHE_WAYS - 1; way >= 0; way--) begin
      if (!fill_set_valid[way]) begin
        victim = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= 2'd0;
    end else if (fill && (&fill_set_valid)) begin
      replace_pointer <= replace_pointer + 2'd1;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else if (fill) begin
      valid[fill_set][victim] <= 1'b1;
    end
  end

  // SRAM port
  assign sram_address = fill ? fill_set : lookup_set;

  always_comb begin
    fill_entry = '0;
    fill_entry.level = fill_level;
    fill_entry.ctx = fill_ctx;
    fill_entry.vpn = fill_key_vpn;
    fill_entry.base = fill_base;
  end

  for (genvar way = 0; way < CACHE_WAYS; way++) begin : g_way
    assign way_enable[way] = fill ? (victim == 2'(way)) : lookup_taken;

    atu_sram_256x64 u_sram (
      .clk(clk),
      .ce(way_enable[way]),
      .we(fill),
      .addr(sram_address),
      .wdata(fill_entry),
      .rdata(way_data[way])
    );
  end

  // register the lookup key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      pending_valid <= '0;
    end else begin
      lookup_pending <= lookup_taken;
      pending_valid <= valid[lookup_set] & {CACHE_WAYS{~clear}};
    end
  end

  // Load the key only for a lookup, since the compare is read only while lookup_pending is set.
  logic key_clk;

  atu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_taken),
    .test_enable (scan_en),
    .gclk        (key_clk)
  );

  always_ff @(posedge key_clk) begin
    pending_level <= level;
    pending_ctx <= ctx;
    pending_vpn <= lookup_vpn;
  end

  // compare the ways
  assign way_entry = way_data;

  always_comb begin
    for (int way = 0; way < CACHE_WAYS; way++) begin
      way_match[way] = pending_valid[way]
                     && (way_entry[way].level == pending_level)
                     && (way_entry[way].ctx == pending_ctx)
                     && (way_entry[way].vpn == pending_vpn);
    end
  end

  // Take the lowest matching way. Two walks of one key can both fill, so a
  // key may sit in two ways with the same base.
  always_comb begin
    way_first = '0;
    for (int way = CACHE_WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        way_first = '0;
        way_first[way] = 1'b1;
      end
    end
  end

  always_comb begin
    hit_base = '0;
    for (int way = 0; way < CACHE_WAYS; way++) begin
      hit_base = hit_base | (way_entry[way].base & {32{way_first[way]}});
    end
  end

  // answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= lookup_pending && (|way_match);
    end
  end

  // Hold the base between lookups, because the walker reads it only with hit.
  logic answer_load;
  logic answer_clk;

  assign answer_load = lookup_pending || !rst_n;

  atu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= hit_base;
    end
  end

endmodule
