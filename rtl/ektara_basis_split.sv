// ============================================================================
// ektara_basis_split.sv  third- and fifth-order bases from two bins
// ============================================================================
module ektara_basis_split (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             capture_first,
  input  logic             bank_first,
  input  logic             bank_second,
  input  logic [1:0][31:0] work_rd_data,
  output logic [31:0]      basis_third,
  output logic [31:0]      basis_fifth
);

  // sat16(rnd(x, 1)) of a sum or difference of two components
  function automatic logic [15:0] halve(input logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0]        first_word;
  logic [31:0]        second_word;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] c;
  logic signed [17:0] d;

  // Z(t) is held for a cycle, Z(N - t) is used straight from its capture flop
  logic first_clk;

  ektara_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (scan_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (capture_first) begin
      first_word <= work_rd_data[bank_first];
    end
  end

  assign second_word = work_rd_data[bank_second];

  assign a = 18'(signed'(first_word[31:16]));
  assign b = 18'(signed'(first_word[15:0]));
  assign c = 18'(signed'(second_word[31:16]));
  assign d = 18'(signed'(second_word[15:0]));

  assign basis_third = {halve(a + c), halve(b - d)};
  assign basis_fifth = {halve(b + d), halve(c - a)};

endmodule
