// ============================================================================
// ektara_reset_sync.sv  two-flop reset release synchronizer
// ============================================================================
module ektara_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass: a kit mux cell, so that synthesis builds no glitching
  // gate structure on the reset net
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n_async),
    .S  (scan_mode),
    .X  (rst_n_sync)
  );

endmodule
