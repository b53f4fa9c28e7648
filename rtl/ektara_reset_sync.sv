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

  // scan bypass: the shift clock must not depend on a synchronized reset
  assign rst_n_sync = scan_mode ? rst_n_async : second_stage;

endmodule
