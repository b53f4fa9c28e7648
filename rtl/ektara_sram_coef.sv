// ============================================================================
// ektara_sram_coef.sv  single-port 512x64 coefficient macro wrapper
// ============================================================================
module ektara_sram_coef (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_half,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [63:0] macro_read_data;

  assign macro_enable = enable & ~scan_mode;
  assign macro_write  = macro_enable & write;
  assign macro_read   = macro_enable & ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (macro_enable),
    .A_WEN        (macro_write),
    .A_REN        (macro_read),
    .A_ADDR       (address),
    .A_DIN        (write_data),
    .A_DLY        (1'b1),
    .A_DOUT       (macro_read_data),
    .A_BM         (write_mask),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (9'd0),
    .A_BIST_DIN   (64'd0),
    .A_BIST_BM    (64'd0)
  );

  // Only the read line's half is captured. The select is a kit mux cell, so
  // that synthesis cannot split it into two gates on the macro read path,
  // and read_half must come straight from a flop loaded with the read.
  logic [31:0] selected_half;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_half
    sg13g2_mux2_1 u_select (
      .A0 (macro_read_data[bit_index]),
      .A1 (macro_read_data[bit_index + 32]),
      .S  (read_half),
      .X  (selected_half[bit_index])
    );
  end

  // capture flop behind the select
  always_ff @(posedge clk) begin
    read_data <= selected_half;
  end

endmodule
