// Reset synchronizer

module atu_reset_sync
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic sync_n,
  output logic rst_n
);

  logic first_n;
  logic second_n;
  logic delay_n;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // bypass the asynchronous stages in scan
  assign sync_n = scan_mode ? rst_n_in : second_n;

  // retime both edges
  always_ff @(posedge clk) begin
    delay_n <= sync_n;
    rst_n <= delay_n;
  end

endmodule
