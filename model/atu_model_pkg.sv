// Woodchuck-ATU reference model

package atu_model_pkg;

  localparam logic [1:0] MODEL_OK = 2'd0;
  localparam logic [1:0] MODEL_TRANSLATION_FAULT = 2'd1;
  localparam logic [1:0] MODEL_PERMISSION_FAULT = 2'd2;
  localparam logic [1:0] MODEL_BUS_ERROR = 2'd3;

  localparam logic [1:0] CSR_OKAY = 2'b00;
  localparam logic [1:0] CSR_SLVERR = 2'b10;
  localparam logic [7:0] CSR_VERSION = 8'd1;

  localparam logic [1:0] KIND_ALL = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_PAGE = 2'd2;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    logic [1:0] status;
    logic [7:0] peer;
    logic [39:0] pa;
    int level;
    bit large_page;
    bit logged;
  } outcome_t;

  // descriptor changed after its page was in use
  typedef struct {
    bit [6:0] ctx;
    bit [47:0] va;
    bit large_page;
    bit [63:0] old_descriptor;
    longint made;
    longint shot_down;
  } remap_t;

  class atu_model;
    bit [63:0] memory[bit [44:0]];
    bit bus_error[bit [44:0]];
    bit [47:16] context_base[128];
    bit context_valid[128];
    bit walk_enable;
    int banks;
    bit [47:0] next_table;
    bit [47:0] reads[$];
    remap_t remaps[$];
    longint now;

    function new(int bank_count = 4);
      banks = bank_count;
      next_table = 48'h0100_0000_0000;
      walk_enable = 1'b0;
      now = 0;
      for (int i = 0; i < 128; i++) begin
        context_base[i] = '0;
        context_valid[i] = 1'b0;
      end
    endfunction

    function atu_model copy();
      atu_model other;
      other = new(banks);
      other.memory = memory;
      other.bus_error = bus_error;
      other.context_base = context_base;
      other.context_valid = context_valid;
      other.walk_enable = walk_enable;
      other.next_table = next_table;
      other.remaps = remaps;
      other.now = now;
      return other;
    endfunction

    // memory words

    function bit [63:0] read_word(bit [47:0] address);
      if (memory.exists(address[47:3])) begin
        return memory[address[47:3]];
      end
      return 64'd0;
    endfunction

    function void write_word(bit [47:0] address, bit [63:0] value);
      memory[address[47:3]] = value;
    endfunction

    function bit [127:0] read_line(bit [47:0] address);
      bit [47:0] line;
      line = {address[47:4], 4'd0};
      return {read_word(line + 48'd8), read_word(line)};
    endfunction

    function bit is_bus_error(bit [47:0] address);
      return bus_error.exists(address[47:3]);
    endfunction

    function void set_bus_error(bit [47:0] address);
      bus_error[address[47:3]] = 1'b1;
    endfunction

    // hash

    function int bank_of(bit [47:0] va);
      bit [1:0] bank;
      bank = va[17:16] ^ va[26:25];
      if (banks == 2) begin
        bank = {1'b0, va[16] ^ va[25]};
      end
      return int'(bank);
    endfunction

    function int set_of(bit [47:0] va);
      if (banks == 2) begin
        return int'(va[23:17]);
      end
      return int'(va[24:18]);
    endfunction

    // tables

    function bit [47:0] new_table();
      bit [47:0] base;
      base = next_table;
      next_table = next_table + 48'h1_0000;
      return base;
    endfunction

    function bit [47:0] descriptor_address(int level, bit [47:0] table_base, bit [47:0] va);
      bit [47:0] index;
      case (level)
        1: index = 48'(va[47:42]);
        2: index = 48'(va[41:29]);
        default: index = 48'(va[28:16]);
      endcase
      return {table_base[47:16], 16'd0} + index * 48'd8;
    endfunction

    function bit [63:0] pointer(bit [47:0] table_base);
      return {16'd0, table_base[47:16], 16'd3};
    endfunction

    function bit [63:0] leaf(bit [7:0] peer, bit [39:16] frame, bit writable);
      return {24'd0, frame, peer, 5'd0, writable, 1'b0, 1'b1};
    endfunction

    function void set_context(bit [6:0] ctx, bit [47:16] base);
      context_base[ctx] = base;
      context_valid[ctx] = 1'b1;
    endfunction

    function void clear_context(bit [6:0] ctx);
      context_valid[ctx] = 1'b0;
    endfunction

    // Return the base of the table at this level for the path, creating it.
    function bit [47:0] table_at(bit [6:0] ctx, bit [47:0] va, int level);
      bit [47:0] base;
      bit [47:0] address;
      bit [63:0] descriptor;
      if (context_base[ctx] == '0) begin
        base = new_table();
        context_base[ctx] = base[47:16];
      end
      base = {context_base[ctx], 16'd0};
      for (int l = 1; l < level; l++) begin
        address = descriptor_address(l, base, va);
        descriptor = read_word(address);
        if (descriptor[1:0] != 2'b11) begin
          descriptor = pointer(new_table());
          write_word(address, descriptor);
        end
        base = {descriptor[47:16], 16'd0};
      end
      return base;
    endfunction

    function bit [47:0] leaf_address(bit [6:0] ctx, bit [47:0] va, bit large_page);
      int level;
      level = large_page ? 2 : 3;
      return descriptor_address(level, table_at(ctx, va, level), va);
    endfunction

    function void map_small(bit [6:0] ctx, bit [47:0] va, bit [7:0] peer, bit [39:16] frame, bit writable);
      write_word(leaf_address(ctx, va, 1'b0), leaf(peer, frame, writable));
    endfunction

    function void map_large(bit [6:0] ctx, bit [47:0] va, bit [7:0] peer, bit [39:29] frame, bit writable);
      write_word(leaf_address(ctx, va, 1'b1), leaf(peer, {frame, 13'd0}, writable));
    endfunction

    // Rewrite a leaf whose page may already be cached and keep the old word as an allowed answer.
    function void remap(bit [6:0] ctx, bit [47:0] va, bit large_page, bit [63:0] descriptor);
      remap_t change;
      bit [47:0] address;
      address = leaf_address(ctx, va, large_page);
      change.ctx = ctx;
      change.va = va;
      change.large_page = large_page;
      change.old_descriptor = read_word(address);
      change.made = now;
      change.shot_down = NEVER;
      remaps.push_back(change);
      write_word(address, descriptor);
    endfunction

    function bit in_scope(remap_t change, bit [1:0] kind, bit [6:0] ctx, bit [47:16] vpn);
      if (kind == KIND_CONTEXT) begin
        return change.ctx == ctx;
      end
      if (kind == KIND_PAGE) begin
        if (change.ctx != ctx) begin
          return 1'b0;
        end
        if (change.large_page) begin
          return change.va[47:29] == vpn[47:29];
        end
        return change.va[47:16] == vpn[47:16];
      end
      return 1'b1;
    endfunction

    // Close every remap in scope made before the command was taken.
    function void shootdown_done(bit [1:0] kind, bit [6:0] ctx, bit [47:16] vpn, longint taken, longint cycle);
      foreach (remaps[i]) begin
        if (remaps[i].shot_down == NEVER && remaps[i].made < taken && in_scope(remaps[i], kind, ctx, vpn)) begin
          remaps[i].shot_down = cycle;
        end
      end
    endfunction

    // translation

    function outcome_t fault(logic [1:0] status, int level);
      outcome_t result;
      result.status = status;
      result.peer = '0;
      result.pa = '0;
      result.level = level;
      result.large_page = 1'b0;
      // A permission fault comes from the bank's check of a leaf, not from a walk, so the log does not count it.
      result.logged = status != MODEL_PERMISSION_FAULT;
      return result;
    endfunction

    function outcome_t from_leaf(bit [63:0] descriptor, int level, bit write, bit [47:0] va);
      outcome_t result;
      result.level = level;
      result.large_page = level == 2;
      result.logged = 1'b0;
      if (write && !descriptor[2]) begin
        return fault(MODEL_PERMISSION_FAULT, level);
      end
      result.status = MODEL_OK;
      result.peer = descriptor[15:8];
      if (level == 2) begin
        result.pa = {descriptor[39:29], va[28:0]};
      end else begin
        result.pa = {descriptor[39:16], va[15:0]};
      end
      return result;
    endfunction

    // Walk the tables from memory, recording every descriptor read in reads.
    function outcome_t translate(bit write, bit [6:0] ctx, bit [47:0] va);
      bit [47:0] base;
      bit [47:0] address;
      bit [63:0] descriptor;
      reads.delete();
      if (!context_valid[ctx]) begin
        return fault(MODEL_TRANSLATION_FAULT, 0);
      end
      base = {context_base[ctx], 16'd0};
      for (int level = 1; level <= 3; level++) begin
        address = descriptor_address(level, base, va);
        reads.push_back(address);
        if (is_bus_error(address)) begin
          return fault(MODEL_BUS_ERROR, level);
        end
        descriptor = read_word(address);
        if (!descriptor[0]) begin
          return fault(MODEL_TRANSLATION_FAULT, level);
        end
        if (level == 1 && !descriptor[1]) begin
          return fault(MODEL_TRANSLATION_FAULT, level);
        end
        if (level == 3 && descriptor[1]) begin
          return fault(MODEL_TRANSLATION_FAULT, level);
        end
        if (!descriptor[1]) begin
          return from_leaf(descriptor, level, write, va);
        end
        base = {descriptor[47:16], 16'd0};
      end
      return fault(MODEL_TRANSLATION_FAULT, 3);
    endfunction

    // A miss whose walk has not issued its first read by the time the walk
    // enable is 0 gets a translation fault that the fault log does not count.
    function outcome_t miss_answer(bit write, bit [6:0] ctx, bit [47:0] va, bit started);
      outcome_t result;
      if (!walk_enable && !started) begin
        reads.delete();
        result = fault(MODEL_TRANSLATION_FAULT, 0);
        result.logged = 1'b0;
        return result;
      end
      return translate(write, ctx, va);
    endfunction

    function bit same_page(remap_t change, bit [6:0] ctx, bit [47:0] va);
      if (change.ctx != ctx) begin
        return 1'b0;
      end
      if (change.large_page) begin
        return change.va[47:29] == va[47:29];
      end
      return change.va[47:16] == va[47:16];
    endfunction

    // Check an answer against the tables now and every old leaf not shot down before acceptance.
    function bit allowed(bit write, bit [6:0] ctx, bit [47:0] va, longint accepted,
                         logic [1:0] status, logic [7:0] peer, logic [39:0] pa);
      outcome_t expected;
      expected = translate(write, ctx, va);
      if (expected.status == status && expected.peer == peer && expected.pa == pa) begin
        return 1'b1;
      end
      foreach (remaps[i]) begin
        if (remaps[i].shot_down >= accepted && same_page(remaps[i], ctx, va)) begin
          if (remaps[i].old_descriptor[0]) begin
            expected = from_leaf(remaps[i].old_descriptor, remaps[i].large_page ? 2 : 3, write, va);
          end else begin
            expected = fault(MODEL_TRANSLATION_FAULT, remaps[i].large_page ? 2 : 3);
          end
          if (expected.status == status && expected.peer == peer && expected.pa == pa) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

  endclass

  // register map

  function automatic bit register_mapped(bit [11:0] address);
    return address[11:2] inside {10'h000, 10'h001, 10'h002, [10'h004:10'h00b], [10'h010:10'h012]};
  endfunction

  function automatic bit register_read_only(bit [11:0] address);
    return address[11:2] inside {10'h000, 10'h002, [10'h008:10'h00b], 10'h011, 10'h012};
  endfunction

  function automatic logic [1:0] register_response(bit [11:0] address);
    return register_mapped(address) ? CSR_OKAY : CSR_SLVERR;
  endfunction

  function automatic bit [31:0] register_id(int bank_count);
    return {16'h4154, 8'(bank_count), CSR_VERSION};
  endfunction

  // Check the model against hand-worked cases and return the number of errors.
  function automatic int self_test();
    atu_model model;
    outcome_t result;
    bit [47:0] level1;
    bit [47:0] va;
    int errors;
    int mapped;
    errors = 0;
    model = new(4);

    // register map
    mapped = 0;
    for (int word = 0; word < 1024; word++) begin
      mapped += int'(register_mapped(12'(4 * word)));
    end
    if (mapped != 14 || register_mapped(12'h00c) || !register_mapped(12'h01f) || register_mapped(12'h04c)) errors++;
    if (register_response(12'h030) != CSR_SLVERR || register_response(12'h048) != CSR_OKAY) errors++;
    if (!register_read_only(12'h02c) || register_read_only(12'h040) || register_id(4) != 32'h4154_0401) errors++;

    // hash and set
    if (model.bank_of(48'h0000_0001_0000) != 1) errors++;
    if (model.bank_of(48'h0000_0201_0000) != 0) errors++;
    if (model.bank_of(48'h0000_0603_0000) != 0) errors++;
    if (model.set_of(48'h0000_00fc_0000) != 63) errors++;

    // unwritten context
    result = model.translate(1'b0, 7'd9, 48'h1234_5678_0000);
    if (result.status != MODEL_TRANSLATION_FAULT || result.level != 0 || model.reads.size() != 0) errors++;

    // small page, hand-computed path
    level1 = 48'h0500_0000_0000;
    model.set_context(7'd3, level1[47:16]);
    va = 48'h0c40_6012_3456;
    model.map_small(7'd3, va, 8'h5a, 24'habcdef, 1'b0);
    result = model.translate(1'b0, 7'd3, va);
    if (result.status != MODEL_OK || result.peer != 8'h5a || result.pa != 40'hab_cdef_3456) errors++;
    if (model.reads.size() != 3) errors++;
    if (model.reads.size() == 3) begin
      if (model.reads[0] != level1 + 48'd3 * 8) errors++;
      if (model.reads[1] != 48'h0100_0000_0000 + 48'h203 * 8) errors++;
      if (model.reads[2] != 48'h0100_0001_0000 + 48'h12 * 8) errors++;
    end
    result = model.translate(1'b1, 7'd3, va);
    if (result.status != MODEL_PERMISSION_FAULT || result.pa != 0 || result.peer != 0) errors++;

    // large page
    va = 48'h0c40_9fff_0010;
    model.map_large(7'd3, va, 8'h11, 11'h7ff, 1'b1);
    result = model.translate(1'b1, 7'd3, va);
    if (result.status != MODEL_OK || result.pa != {11'h7ff, va[28:0]} || !result.large_page || model.reads.size() != 2) errors++;

    // faults at levels 1 to 3
    result = model.translate(1'b0, 7'd3, 48'h1000_0000_0000);
    if (result.status != MODEL_TRANSLATION_FAULT || result.level != 1) errors++;
    result = model.translate(1'b0, 7'd3, 48'h0c41_0000_0000);
    if (result.status != MODEL_TRANSLATION_FAULT || result.level != 2) errors++;
    result = model.translate(1'b0, 7'd3, 48'h0c40_6013_0000);
    if (result.status != MODEL_TRANSLATION_FAULT || result.level != 3) errors++;
    model.write_word(model.descriptor_address(1, level1, 48'h1400_0000_0000), model.leaf(8'd1, 24'd1, 1'b1));
    result = model.translate(1'b0, 7'd3, 48'h1400_0000_0000);
    if (result.status != MODEL_TRANSLATION_FAULT || result.level != 1) errors++;

    // bus error on the level-2 read
    model.set_bus_error(model.descriptor_address(2, 48'h0100_0000_0000, 48'h0c40_6012_0000));
    result = model.translate(1'b0, 7'd3, 48'h0c40_6012_0000);
    if (result.status != MODEL_BUS_ERROR || result.level != 2) errors++;

    // remap keeps the old answer until a shootdown in scope
    va = 48'h1800_0002_0000;
    model.map_small(7'd3, va, 8'h01, 24'h000100, 1'b1);
    model.remap(7'd3, va, 1'b0, model.leaf(8'h02, 24'h000200, 1'b1));
    if (!model.allowed(1'b0, 7'd3, va, 10, MODEL_OK, 8'h01, 40'h00_0100_0000)) errors++;
    if (!model.allowed(1'b0, 7'd3, va, 10, MODEL_OK, 8'h02, 40'h00_0200_0000)) errors++;
    model.shootdown_done(KIND_PAGE, 7'd3, 32'h1800_0003, 5, 20);
    if (!model.allowed(1'b0, 7'd3, va, 30, MODEL_OK, 8'h01, 40'h00_0100_0000)) errors++;
    model.shootdown_done(KIND_CONTEXT, 7'd3, 32'h0, 0, 20);
    if (!model.allowed(1'b0, 7'd3, va, 30, MODEL_OK, 8'h01, 40'h00_0100_0000)) errors++;
    model.shootdown_done(KIND_CONTEXT, 7'd3, 32'h0, 5, 20);
    if (model.allowed(1'b0, 7'd3, va, 30, MODEL_OK, 8'h01, 40'h00_0100_0000)) errors++;
    if (!model.allowed(1'b0, 7'd3, va, 20, MODEL_OK, 8'h01, 40'h00_0100_0000)) errors++;

    // walk enable
    va = 48'h1800_0002_0000;
    result = model.miss_answer(1'b0, 7'd3, va, 1'b0);
    if (result.status != MODEL_TRANSLATION_FAULT || result.logged) errors++;
    model.walk_enable = 1'b1;
    result = model.miss_answer(1'b0, 7'd3, va, 1'b0);
    if (result.status != MODEL_OK || result.pa != 40'h00_0200_0000 || result.logged) errors++;
    result = model.miss_answer(1'b0, 7'd9, va, 1'b0);
    if (result.status != MODEL_TRANSLATION_FAULT || !result.logged) errors++;
    model.walk_enable = 1'b0;
    result = model.miss_answer(1'b0, 7'd3, va, 1'b1);
    if (result.status != MODEL_OK || result.pa != 40'h00_0200_0000) errors++;
    result = model.miss_answer(1'b0, 7'd9, va, 1'b0);
    if (result.status != MODEL_TRANSLATION_FAULT || result.logged || model.reads.size() != 0) errors++;

    // two banks
    model = new(2);
    if (model.bank_of(48'h0000_0201_0000) != 0 || model.set_of(48'h0000_00fe_0000) != 127) errors++;
    return errors;
  endfunction

endpackage
