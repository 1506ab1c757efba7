// Shootdown engine

module atu_shootdown
  import atu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cmd_valid,
  output logic cmd_ready,
  // context and page bits only, the rest is reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ack_valid,
  input  logic ack_ready,
  output logic sd_mark_old,
  output atu_shootdown_t sd_command,
  output logic sd_invalidate,
  input  logic [BANKS-1:0] invalidate_done,
  input  logic old_walks,
  input  logic [3:0][15:0] slot_busy,
  input  logic [3:0][15:0] slot_freed
);

  typedef enum logic [1:0] {
    IDLE,
    INVALIDATE,
    DRAIN,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic [BANKS-1:0] banks_done;
  logic [3:0][15:0] waiting;
  logic taken;
  logic invalidation_over;

  // The ready and the acknowledge fall at the first edge of a reset, one
  // cycle before the engine is cleared, so no command lands in an engine in reset.
  logic late_rst_n;

  always_ff @(posedge clk) begin
    late_rst_n <= rst_n;
  end

  // Register the slot frees, because they follow rq*_rsp_ready, which
  // arrives late in the cycle at the west edge. A free is then seen one cycle
  // later, which only delays the acknowledge.
  logic [3:0][15:0] freed;

  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      freed <= '0;
    end else begin
      freed <= slot_freed;
    end
  end

  assign taken = cmd_valid && cmd_ready;
  assign invalidation_over = &(banks_done | invalidate_done);

  // Sequence one command at a time. The command stays on hold multiplexers,
  // because it loads on sd_cmd_valid in the same cycle, too late for a gate.
  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      state <= IDLE;
      cmd_ready <= 1'b0;
      ack_valid <= 1'b0;
      sd_mark_old <= 1'b0;
      sd_invalidate <= 1'b0;
      sd_command <= '0;
      banks_done <= '0;
    end else begin
      sd_mark_old <= 1'b0;
      sd_invalidate <= 1'b0;
      case (state)
        IDLE: begin
          cmd_ready <= 1'b1;
          if (taken) begin
            cmd_ready <= 1'b0;
            sd_mark_old <= 1'b1;
            sd_invalidate <= 1'b1;
            // kind 3 is taken as a full shootdown
            sd_command.kind <= (cmd_data[63:62] == 2'd3) ? SHOOTDOWN_ALL : cmd_data[63:62];
            sd_command.ctx <= cmd_data[61:55];
            sd_command.vpn <= cmd_data[47:16];
            banks_done <= '0;
            state <= INVALIDATE;
          end
        end

        INVALIDATE: begin
          banks_done <= banks_done | invalidate_done;
          if (invalidation_over) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (waiting == '0 && !old_walks) begin
            ack_valid <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (ack_ready) begin
            ack_valid <= 1'b0;
            cmd_ready <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
      if (!rst_n) begin
        cmd_ready <= 1'b0;
        ack_valid <= 1'b0;
      end
    end
  end

  // slots still to drain
  logic waiting_load;
  logic waiting_clk;

  assign waiting_load = (state == INVALIDATE && invalidation_over) || state == DRAIN || !late_rst_n;

  atu_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (!late_rst_n) begin
      waiting <= '0;
    end else if (state == DRAIN) begin
      for (int p = 0; p < PORTS; p++) begin
        waiting[p] <= waiting[p] & ~freed[p];
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        waiting[p] <= slot_busy[p] & ~freed[p];
      end
    end
  end

endmodule
