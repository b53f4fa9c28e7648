// ============================================================================
// kit_cells.sv  clock gate cell model for the property checker
// ============================================================================
// The kit's own model is built from primitives that the checker does not
// read, so this one gives the same function: the enable passes while CLK is
// low and is held while it is high.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic held;

  always_latch begin
    if (!CLK) begin
      held = GATE | SCE;
    end
  end

  assign GCLK = CLK & held;

endmodule
