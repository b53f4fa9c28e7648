// ============================================================================
// ektara_sram_dual.sv  two-port 512x32 macro wrapper
// ============================================================================
module ektara_sram_dual (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic        port_a_enable;
  logic        port_b_enable;
  logic [31:0] macro_read_data;

  assign port_a_enable = read_enable & ~scan_mode;
  assign port_b_enable = write_enable & ~scan_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (port_a_enable),
    .A_WEN        (1'b0),
    .A_REN        (port_a_enable),
    .A_ADDR       (read_address),
    .A_DIN        (32'd0),
    .A_DLY        (1'b1),
    .A_DOUT       (macro_read_data),
    .A_BM         (32'd0),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (9'd0),
    .A_BIST_DIN   (32'd0),
    .A_BIST_BM    (32'd0),
    .B_CLK        (clk),
    .B_MEN        (port_b_enable),
    .B_WEN        (port_b_enable),
    .B_REN        (1'b0),
    .B_ADDR       (write_address),
    .B_DIN        (write_data),
    .B_DLY        (1'b1),
    .B_DOUT       (),
    .B_BM         (32'hFFFF_FFFF),
    .B_BIST_CLK   (1'b0),
    .B_BIST_EN    (1'b0),
    .B_BIST_MEN   (1'b0),
    .B_BIST_WEN   (1'b0),
    .B_BIST_REN   (1'b0),
    .B_BIST_ADDR  (9'd0),
    .B_BIST_DIN   (32'd0),
    .B_BIST_BM    (32'd0)
  );

  // The macro holds its output between reads, so the capture flops take the
  // clock only in the cycle after a read.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_pending <= port_a_enable;
  end

  ektara_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  // capture flop at the macro pins
  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
