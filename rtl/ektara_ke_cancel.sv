// ============================================================================
// ektara_ke_cancel.sv  echo estimate subtraction, early and late paths
// ============================================================================
module ektara_ke_cancel (
  input  logic        clk,
  input  logic        scan_mode,

  // F+6: products of the three kernels, received tone if already here
  input  logic        load,
  input  logic [32:0] linear_real,
  input  logic [32:0] linear_imag,
  input  logic [32:0] third_real,
  input  logic [32:0] third_imag,
  input  logic [32:0] fifth_real,
  input  logic [32:0] fifth_imag,
  input  logic        inject,
  input  logic [31:0] received,

  // F+7: cancelled tone, or the residue kept for a later received tone
  output logic [33:0] residue,
  output logic [31:0] cancelled,

  // received tone arriving after its residue
  input  logic        late_load,
  input  logic        late_pass,
  input  logic [31:0] late_received,
  input  logic [33:0] late_residue,
  output logic [31:0] late_cancelled
);

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // A residue is kept to 17 bits: beyond -65,536 .. 65,535 every received
  // tone saturates alike, so sat16(Y + residue) does not change.
  function automatic logic [16:0] limit(input logic signed [19:0] value);
    if (value > 20'sd65535) begin
      return 17'h0FFFF;
    end else if (value < -20'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  // Y - rnd(P, 15) = floor((Y * 2^15 + 0x3FFF - P) / 2^15), so the rounding
  // constant rides in the low bits of the received tone. Without a received
  // tone the result is the residue -rnd(P, 15).
  logic signed [34:0] offset_real;
  logic signed [34:0] offset_imag;
  logic signed [34:0] difference_real;
  logic signed [34:0] difference_imag;
  logic signed [34:0] sum_real;
  logic signed [34:0] sum_imag;
  // the low 15 bits only carry the rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] total_real;
  logic signed [34:0] total_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign offset_real = inject ? 35'(signed'({received[31:16], 15'h3FFF})) : 35'sh3FFF;
  assign offset_imag = inject ? 35'(signed'({received[15:0], 15'h3FFF})) : 35'sh3FFF;

  // Both register banks take a gated clock, loaded once a tone slot at most.
  logic sum_clk;

  ektara_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (load) begin
      difference_real <= offset_real - 35'(signed'(linear_real));
      difference_imag <= offset_imag - 35'(signed'(linear_imag));
      sum_real        <= 35'(signed'(third_real)) + 35'(signed'(fifth_real));
      sum_imag        <= 35'(signed'(third_imag)) + 35'(signed'(fifth_imag));
    end
  end

  assign total_real = difference_real - sum_real;
  assign total_imag = difference_imag - sum_imag;
  assign residue    = {limit(total_real[34:15]), limit(total_imag[34:15])};
  assign cancelled  = {saturate(21'(signed'(total_real[34:15]))), saturate(21'(signed'(total_imag[34:15])))};

  // late path: C = sat16(Y + residue)
  logic [31:0] held_received;
  logic [33:0] held_residue;

  logic late_clk;

  ektara_clock_gate u_gate_late (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (scan_mode),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (late_load) begin
      held_received <= late_received;
      held_residue  <= late_pass ? 34'd0 : late_residue;
    end
  end

  assign late_cancelled = {saturate(21'(signed'(held_received[31:16])) + 21'(signed'(held_residue[33:17]))),
                           saturate(21'(signed'(held_received[15:0])) + 21'(signed'(held_residue[16:0])))};

endmodule
