// Clock divider and resets

module atu_clocks
  import atu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_clk_phase,
  output logic core_rst_int_n,
  output logic cfg_rst_int_n
);

  logic core_sync_n;
  logic cfg_sync_n;
  logic power_on;
  logic toggle;

  // core reset
  atu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .sync_n    (core_sync_n),
    .rst_n     (core_rst_int_n)
  );

  // cfg reset
  atu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .sync_n    (cfg_sync_n),
    .rst_n     (cfg_rst_int_n)
  );

  // The divider phase is set only while both resets are held, so a reset of
  // one domain alone never stops cfg_clk or changes its rate.
  assign power_on = !core_sync_n && !cfg_sync_n;

  always_ff @(posedge core_clk) begin
    toggle <= power_on ? 1'b0 : !toggle;
  end

  // cfg_clk runs at the core rate during power-on to clear the cfg logic
  atu_clock_gate u_divider (
    .clk         (core_clk),
    .enable      (toggle | power_on),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  // flag the core cycle ending on a cfg_clk edge
  always_ff @(posedge core_clk) begin
    cfg_clk_phase <= power_on ? 1'b0 : !toggle;
  end

endmodule
