// Context table

module atu_context_table
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic read,
  input  logic [6:0] read_index,
  output logic read_valid,
  output logic [47:16] read_base,
  input  logic command_request,
  input  logic [1:0] command_op,
  input  logic [6:0] command_index,
  input  logic [47:16] command_base,
  output logic command_done,
  output logic [47:16] command_read_base,
  input  logic clear_valid,
  input  logic [6:0] clear_index,
  output logic [127:0] context_valid
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd3;

  logic command_start;
  logic command_write;
  logic command_reading;
  logic sram_enable;
  logic [6:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic read_pending;
  logic [6:0] pending_index;
  logic pending_valid;
  logic unused_sram_bits;

  // The walker owns the SRAM in any cycle it reads. A command waits for a
  // free cycle and never starts while the core is in reset.
  assign command_start = rst_n && command_request && !command_done && !command_reading && !read;
  assign command_write = command_start && (command_op == COMMAND_WRITE);

  // SRAM port
  assign sram_enable = read || (command_start && ((command_op == COMMAND_WRITE) || (command_op == COMMAND_READ)));
  assign sram_address = read ? read_index : command_index;
  assign sram_write_data = {16'd0, command_base, 16'd0};

  atu_sram_128x64 u_sram (
    .clk(clk),
    .ce(sram_enable),
    .we(command_write),
    .addr(sram_address),
    .wdata(sram_write_data),
    .rdata(sram_read_data)
  );

  assign unused_sram_bits = ^{sram_read_data[63:48], sram_read_data[15:0]};

  // walker read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  logic index_clk;

  atu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk) begin
    pending_index <= read_index;
  end

  assign pending_valid = read_pending && context_valid[pending_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pending_valid;
    end
  end

  // Load the base only after a read, so it keeps its last value while read_valid is low.
  logic base_load;
  logic base_clk;

  assign base_load = read_pending || !rst_n;

  atu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      read_base <= '0;
    end else begin
      read_base <= pending_valid ? sram_read_data[47:16] : 32'd0;
    end
  end

  // Hold done until the request falls. A core reset drops done, so the cfg
  // side keeps its request and the access is repeated after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_reading <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_reading <= command_start && (command_op == COMMAND_READ);
      if (command_reading) begin
        command_done <= 1'b1;
      end else if (command_start && (command_op != COMMAND_READ)) begin
        command_done <= 1'b1;
      end else if (!command_request) begin
        command_done <= 1'b0;
      end
    end
  end

  // command read data
  logic command_read_clk;

  atu_clock_gate u_command_read_gate (
    .clk         (clk),
    .enable      (command_reading),
    .test_enable (scan_en),
    .gclk        (command_read_clk)
  );

  always_ff @(posedge command_read_clk) begin
    command_read_base <= sram_read_data[47:16];
  end

  // valid bits on cfg_clk
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      context_valid <= '0;
    end else begin
      if (command_request && command_done && (command_op == COMMAND_WRITE)) begin
        context_valid[command_index] <= 1'b1;
      end
      if (clear_valid) begin
        context_valid[clear_index] <= 1'b0;
      end
    end
  end

endmodule
