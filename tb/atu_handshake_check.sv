// Handshake stability check

module atu_handshake_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input logic clk,
  input logic enable,
  input logic in_reset,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload,
  output int failures
);

  logic held;
  logic [WIDTH-1:0] held_payload;

  initial begin
    held = 1'b0;
    held_payload = '0;
    failures = 0;
  end

  // Sample the values that the edge itself takes.
  always @(posedge clk) begin
    if (in_reset) begin
      held = 1'b0;
    end else if (enable) begin
      if (held && valid !== 1'b1) begin
        failures++;
        $display("BENCH FAIL %s valid dropped before ready at %0t", NAME, $time);
        $error("%s valid dropped before ready", NAME);
      end else if (held && payload !== held_payload) begin
        failures++;
        $display("BENCH FAIL %s payload changed while waiting at %0t", NAME, $time);
        $error("%s payload changed while waiting", NAME);
      end
      held = valid === 1'b1 && ready !== 1'b1;
      held_payload = payload;
    end
  end

endmodule
