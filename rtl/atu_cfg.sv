// Configuration registers

module atu_cfg
  import atu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // byte lanes within a word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic csr_arvalid,
  output logic csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  output logic walk_enable,
  output logic command_request,
  output logic [1:0] command_op,
  output logic [6:0] command_index,
  output logic [47:16] command_base,
  input  logic command_done,
  input  logic [47:16] command_read_base,
  output logic clear_valid,
  output logic [6:0] clear_index,
  input  logic [127:0] context_valid,
  input  logic fault_valid,
  input  logic [1:0] fault_status,
  input  logic [1:0] fault_level,
  input  logic [6:0] fault_ctx,
  input  logic [47:16] fault_vpn
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CTX_INDEX = 10'h004;
  localparam logic [9:0] ADDR_CTX_BASE_LO = 10'h005;
  localparam logic [9:0] ADDR_CTX_BASE_HI = 10'h006;
  localparam logic [9:0] ADDR_CTX_CMD = 10'h007;
  localparam logic [9:0] ADDR_CTX_VALID0 = 10'h008;
  localparam logic [9:0] ADDR_CTX_VALID1 = 10'h009;
  localparam logic [9:0] ADDR_CTX_VALID2 = 10'h00A;
  localparam logic [9:0] ADDR_CTX_VALID3 = 10'h00B;
  localparam logic [9:0] ADDR_FAULT_STATUS = 10'h010;
  localparam logic [9:0] ADDR_FAULT_VA_LO = 10'h011;
  localparam logic [9:0] ADDR_FAULT_VA_HI = 10'h012;

  localparam logic [31:0] ID_VALUE = {16'h4154, 8'(BANKS), 8'h01};

  function automatic logic mapped(input logic [9:0] address);
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CTX_INDEX, ADDR_CTX_BASE_LO,
      ADDR_CTX_BASE_HI, ADDR_CTX_CMD, ADDR_CTX_VALID0, ADDR_CTX_VALID1,
      ADDR_CTX_VALID2, ADDR_CTX_VALID3, ADDR_FAULT_STATUS, ADDR_FAULT_VA_LO,
      ADDR_FAULT_VA_HI: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  // Readies and valids fall at the first edge of a reset, one cycle before
  // the logic behind them is cleared, so no transfer lands in logic in reset.
  logic late_rst_n;

  always_ff @(posedge cfg_clk) begin
    late_rst_n <= cfg_rst_n;
  end

  // Hold the write address and data. They stay on hold multiplexers, because
  // they load on csr_awvalid and csr_wvalid in the same cycle.
  logic aw_full;
  logic w_full;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic write_enable;
  logic aw_taken;
  logic w_taken;
  logic b_taken;
  logic write_now;

  assign aw_taken = csr_awvalid && csr_awready;
  assign w_taken = csr_wvalid && csr_wready;
  assign b_taken = csr_bvalid && csr_bready;
  assign write_now = aw_full && w_full && !csr_bvalid;

  always_ff @(posedge cfg_clk) begin
    if (!late_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_enable <= 1'b0;
    end else begin
      if (aw_taken) begin
        write_address <= csr_awaddr[11:2];
      end
      if (w_taken) begin
        write_data <= csr_wdata;
        write_enable <= csr_wstrb != 4'b0000;
      end
      aw_full <= (aw_full || aw_taken) && !b_taken;
      w_full <= (w_full || w_taken) && !b_taken;
      csr_awready <= !((aw_full || aw_taken) && !b_taken);
      csr_wready <= !((w_full || w_taken) && !b_taken);
      if (write_now) begin
        csr_bvalid <= 1'b1;
      end else if (b_taken) begin
        csr_bvalid <= 1'b0;
      end
      if (!cfg_rst_n) begin
        csr_awready <= 1'b0;
        csr_wready <= 1'b0;
        csr_bvalid <= 1'b0;
      end
    end
  end

  // Answer an unmapped address with SLVERR. The held write address is stable
  // from the AW handshake to the B handshake, so the response needs no flop.
  assign csr_bresp = {!mapped(write_address), 1'b0};

  // decode the write in progress
  logic register_write;
  logic write_ctrl;
  logic write_ctx_index;
  logic write_ctx_base_lo;
  logic write_ctx_base_hi;
  logic write_ctx_cmd;
  logic write_fault_status;

  assign register_write = write_now && write_enable;
  assign write_ctrl = register_write && write_address == ADDR_CTRL;
  assign write_ctx_index = register_write && write_address == ADDR_CTX_INDEX;
  assign write_ctx_base_lo = register_write && write_address == ADDR_CTX_BASE_LO;
  assign write_ctx_base_hi = register_write && write_address == ADDR_CTX_BASE_HI;
  assign write_ctx_cmd = register_write && write_address == ADDR_CTX_CMD;
  assign write_fault_status = register_write && write_address == ADDR_FAULT_STATUS;

  // control and context registers
  logic [6:0] ctx_index;
  logic [47:16] ctx_base;
  logic done_wait;
  logic ctx_busy;
  logic command_finished;

  assign ctx_busy = command_request || done_wait;
  assign command_finished = command_request && command_done;

  always_ff @(posedge cfg_clk) begin
    if (!late_rst_n) begin
      walk_enable <= 1'b0;
    end else if (write_ctrl) begin
      walk_enable <= write_data[0];
    end
  end

  // context index
  logic ctx_index_load;
  logic ctx_index_clk;

  assign ctx_index_load = write_ctx_index || !late_rst_n;

  atu_clock_gate u_ctx_index_gate (
    .clk         (cfg_clk),
    .enable      (ctx_index_load),
    .test_enable (scan_en),
    .gclk        (ctx_index_clk)
  );

  always_ff @(posedge ctx_index_clk) begin
    if (!late_rst_n) begin
      ctx_index <= '0;
    end else begin
      ctx_index <= write_data[6:0];
    end
  end

  // Gate each half of the context base apart, because a register write loads
  // one half and a context read loads both.
  logic base_read_return;
  logic [1:0] base_half_write;
  logic [47:16] base_write_value;

  assign base_read_return = command_finished && command_op == 2'd3;
  assign base_half_write = {write_ctx_base_hi, write_ctx_base_lo};
  assign base_write_value = {write_data[15:0], write_data[31:16]};

  for (genvar half = 0; half < 2; half++) begin : g_ctx_base
    logic ctx_base_load;
    logic ctx_base_clk;

    assign ctx_base_load = base_half_write[half] || base_read_return || !late_rst_n;

    atu_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      (ctx_base_load),
      .test_enable (scan_en),
      .gclk        (ctx_base_clk)
    );

    always_ff @(posedge ctx_base_clk) begin
      if (!late_rst_n) begin
        ctx_base[16 + 16 * half +: 16] <= '0;
      end else if (base_half_write[half]) begin
        ctx_base[16 + 16 * half +: 16] <= base_write_value[16 + 16 * half +: 16];
      end else begin
        ctx_base[16 + 16 * half +: 16] <= command_read_base[16 + 16 * half +: 16];
      end
    end
  end

  // decode the context command
  logic command_load;
  logic clear_load;

  assign command_load = write_ctx_cmd && !ctx_busy && (write_data == 32'd1 || write_data == 32'd3);
  assign clear_load = write_ctx_cmd && !ctx_busy && write_data == 32'd2;

  // Leave done_wait set out of reset, so a done flag that the core side still
  // holds from a command cut short by this reset cannot end the next one.
  always_ff @(posedge cfg_clk) begin
    if (!late_rst_n) begin
      command_request <= 1'b0;
      done_wait <= 1'b1;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= clear_load;
      if (command_load) begin
        command_request <= 1'b1;
      end
      if (command_finished) begin
        command_request <= 1'b0;
        done_wait <= 1'b1;
      end
      if (done_wait && !command_done) begin
        done_wait <= 1'b0;
      end
    end
  end

  // context table command
  logic command_clk;

  atu_clock_gate u_command_gate (
    .clk         (cfg_clk),
    .enable      (command_load || !late_rst_n),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!late_rst_n) begin
      command_op <= 2'd0;
      command_index <= '0;
      command_base <= '0;
    end else begin
      command_op <= write_data[1:0];
      command_index <= ctx_index;
      command_base <= ctx_base;
    end
  end

  // valid clear index
  logic clear_clk;

  atu_clock_gate u_clear_gate (
    .clk         (cfg_clk),
    .enable      (clear_load || !late_rst_n),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!late_rst_n) begin
      clear_index <= '0;
    end else begin
      clear_index <= ctx_index;
    end
  end

  // fault log clear request
  logic fault_clear;

  always_ff @(posedge cfg_clk) begin
    if (!late_rst_n) begin
      fault_clear <= 1'b0;
    end else begin
      fault_clear <= write_fault_status && write_data[0];
    end
  end

  // The clear lasts two core cycles, so it acts only in the first of them to
  // keep a fault that arrives in the second.
  logic fault_clear_seen;
  logic fault_clear_now;
  logic fault_log_valid;
  logic [1:0] fault_log_status;
  logic [1:0] fault_log_level;
  logic [6:0] fault_log_ctx;
  logic [47:16] fault_log_vpn;
  logic [15:0] fault_log_count;

  assign fault_clear_now = fault_clear && !fault_clear_seen;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      fault_clear_seen <= 1'b0;
      fault_log_valid <= 1'b0;
      fault_log_count <= '0;
    end else begin
      fault_clear_seen <= fault_clear;

      // clear the log
      if (fault_clear_now) begin
        fault_log_valid <= 1'b0;
        fault_log_count <= '0;
      end

      // record a fault, kept over a clear in the same cycle
      if (fault_valid) begin
        if (!fault_log_valid || fault_clear_now) begin
          fault_log_valid <= 1'b1;
        end
        if (fault_clear_now) begin
          fault_log_count <= 16'd1;
        end else if (fault_log_count != 16'hFFFF) begin
          fault_log_count <= fault_log_count + 16'd1;
        end
      end
    end
  end

  // fault record
  logic fault_record_load;
  logic fault_record_clk;

  assign fault_record_load = fault_clear_now || (fault_valid && !fault_log_valid) || !cfg_rst_n;

  atu_clock_gate u_fault_record_gate (
    .clk         (clk),
    .enable      (fault_record_load),
    .test_enable (scan_en),
    .gclk        (fault_record_clk)
  );

  // The gate opens without a fault only for a reset or a clear, so the record
  // is zeroed whenever no fault is present.
  always_ff @(posedge fault_record_clk) begin
    if (!cfg_rst_n || !fault_valid) begin
      fault_log_status <= '0;
      fault_log_level <= '0;
      fault_log_ctx <= '0;
      fault_log_vpn <= '0;
    end else begin
      fault_log_status <= fault_status;
      fault_log_level <= fault_level;
      fault_log_ctx <= fault_ctx;
      fault_log_vpn <= fault_vpn;
    end
  end

  // Hold the read address, on multiplexers for the same reason as the write.
  logic ar_full;
  logic [9:0] read_address;
  logic ar_taken;
  logic r_taken;

  assign ar_taken = csr_arvalid && csr_arready;
  assign r_taken = csr_rvalid && csr_rready;

  // select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, walk_enable};
      ADDR_STATUS: read_value = {30'd0, !rst_n, ctx_busy};
      ADDR_CTX_INDEX: read_value = {25'd0, ctx_index};
      ADDR_CTX_BASE_LO: read_value = {ctx_base[31:16], 16'd0};
      ADDR_CTX_BASE_HI: read_value = {16'd0, ctx_base[47:32]};
      ADDR_CTX_VALID0: read_value = context_valid[31:0];
      ADDR_CTX_VALID1: read_value = context_valid[63:32];
      ADDR_CTX_VALID2: read_value = context_valid[95:64];
      ADDR_CTX_VALID3: read_value = context_valid[127:96];
      ADDR_FAULT_STATUS: read_value = {fault_log_count, 1'b0, fault_log_ctx, 3'd0, fault_log_level, fault_log_status, fault_log_valid};
      ADDR_FAULT_VA_LO: read_value = {fault_log_vpn[31:16], 16'd0};
      ADDR_FAULT_VA_HI: read_value = {16'd0, fault_log_vpn[47:32]};
      default: read_value = 32'd0;
    endcase
  end

  // The held read address is stable from the AR handshake to the R handshake.
  assign csr_rresp = {!mapped(read_address), 1'b0};

  // answer one read at a time
  always_ff @(posedge cfg_clk) begin
    if (!late_rst_n) begin
      ar_full <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
      read_address <= '0;
    end else begin
      if (ar_taken) begin
        read_address <= csr_araddr[11:2];
      end
      ar_full <= (ar_full || ar_taken) && !r_taken;
      csr_arready <= !((ar_full || ar_taken) && !r_taken);
      if (ar_full && !csr_rvalid) begin
        csr_rvalid <= 1'b1;
      end else if (r_taken) begin
        csr_rvalid <= 1'b0;
      end
      if (!cfg_rst_n) begin
        csr_arready <= 1'b0;
        csr_rvalid <= 1'b0;
      end
    end
  end

  // read data register
  logic read_data_load;
  logic read_data_clk;

  assign read_data_load = (ar_full && !csr_rvalid) || !late_rst_n;

  atu_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!late_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= read_value;
    end
  end

endmodule
