// ============================================================================
// ektara_fft_twiddle_bit8.sv  twiddle multiply, sum bit 8 held at 1
// ============================================================================
// Copy of rtl/ektara_fft_twiddle.sv at the frozen RTL with one change: bit 8
// of the real part's sum of products, ahead of the rounding, is held at 1.
// This is the surviving sign-off mutant of u_fft.u_path_b.u_twiddle_1. The
// rounding adds 2^14 and drops the 15 low bits, so bit 8 reaches no output,
// and make mutant-proof proves the copy equal to the frozen module. The
// module keeps its name, so that the two designs pair.
module ektara_fft_twiddle #(
  parameter int EXPONENT_STEP = 1,
  parameter int EXPONENT_MAX  = 1023,
  parameter int IN_WIDTH      = EXPONENT_STEP < 64 ? 32 : 36
) (
  input  logic                clk,
  input  logic [9:0]          exponent,
  input  logic [IN_WIDTH-1:0] data_in,
  input  logic [16:0]         component_sum,
  output logic [31:0]         data_out
);

  // Every exponent is a multiple of EXPONENT_STEP and at most EXPONENT_MAX.
  // The general form (step below 64) takes a word and its I + Q two cycles
  // after the exponent and has a latency of 2. The constant form takes the
  // two operands that the stage before has chosen one cycle after the
  // exponent and has a latency of 1.
  logic unused_exponent;

  assign unused_exponent = ^exponent;

  if (EXPONENT_STEP < 64) begin : g_general

    localparam int INDEX_BITS = $clog2(EXPONENT_MAX / EXPONENT_STEP + 1);
    localparam int STEP_BITS  = $clog2(EXPONENT_STEP);

    logic [INDEX_BITS-1:0] index;
    logic [9:0]            exponent_full;

    always_ff @(posedge clk) begin
      index <= exponent[STEP_BITS +: INDEX_BITS];
    end

    assign exponent_full = 10'(index) << STEP_BITS;

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------
    // a (C - jS) = (S s + ar (C - S)) + j (ai (C + S) - S s) with s = ar + ai,
    // which the stage before delivers with the word. Bypass and -j give S = 0
    // or a coefficient of 2^15, so both are exact after rounding.
    logic [14:0]        sine;
    logic [14:0]        cosine;
    logic signed [16:0] table_sine;
    logic signed [16:0] table_cosine;
    logic signed [16:0] table_difference;
    logic signed [16:0] table_total;
    logic signed [16:0] sine_next;
    logic signed [16:0] difference_next;
    logic signed [16:0] total_next;
    logic signed [16:0] sine_coef;
    logic signed [16:0] difference_coef;
    logic signed [16:0] total_coef;
    logic signed [15:0] real_in;
    logic signed [15:0] imag_in;

    assign real_in = signed'(data_in[31:16]);
    assign imag_in = signed'(data_in[15:0]);

    ektara_twiddle_rom u_rom (
      .index  (exponent_full[7:0]),
      .sine   (sine),
      .cosine (cosine)
    );

    assign table_sine       = signed'({2'b00, sine});
    assign table_cosine     = signed'({2'b00, cosine});
    assign table_difference = table_cosine - table_sine;
    assign table_total      = table_cosine + table_sine;

    always_comb begin
      if (exponent_full == 10'd0) begin
        sine_next       = 17'sd0;
        difference_next = 17'sd32768;
        total_next      = 17'sd32768;
      end else if (exponent_full == 10'd256) begin
        sine_next       = 17'sd32768;
        difference_next = -17'sd32768;
        total_next      = 17'sd32768;
      end else begin
        case (exponent_full[9:8])
          2'd0: begin
            sine_next       = table_sine;
            difference_next = table_difference;
            total_next      = table_total;
          end
          2'd1: begin
            sine_next       = table_cosine;
            difference_next = -table_total;
            total_next      = table_difference;
          end
          2'd2: begin
            sine_next       = -table_sine;
            difference_next = -table_difference;
            total_next      = -table_total;
          end
          default: begin
            sine_next       = -table_cosine;
            difference_next = table_total;
            total_next      = -table_difference;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      sine_coef       <= sine_next;
      difference_coef <= difference_next;
      total_coef      <= total_next;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic signed [31:0] common_product;
    logic signed [31:0] real_product;
    logic signed [31:0] imag_product;

    always_ff @(posedge clk) begin
      common_product <= 32'(sine_coef * signed'(component_sum));
      real_product   <= 32'(real_in * difference_coef);
      imag_product   <= 32'(imag_in * total_coef);
    end

    // ------------------------------------------------------------------------
    // Sums and rounding
    // ------------------------------------------------------------------------
    logic signed [16:0] real_rounded;
    logic signed [16:0] imag_rounded;

    always_ff @(posedge clk) begin
      real_rounded <= 17'((((33'(real_product) + 33'(common_product)) | 33'sh100) + 33'sd16384) >>> 15);
      imag_rounded <= 17'((33'(imag_product) - 33'(common_product) + 33'sd16384) >>> 15);
    end

    // Saturation is left combinational: the consumer's first stage has room
    // for it.
    assign data_out = {saturate(real_rounded), saturate(imag_rounded)};

  end else begin : g_constant

    // ------------------------------------------------------------------------
    // Constant products, sums and rounding
    // ------------------------------------------------------------------------
    // Multiples of 128 need only Q[128] = C = S on the pre-added operands. The
    // odd multiples of 64 take fixed products by Q[192] and Q[64].
    localparam bit SIXTEENTHS = EXPONENT_STEP == 64;

    localparam logic signed [17:0] EIGHTH = 18'sd23170;

    logic [1:0]         eighth_class;
    logic signed [17:0] first;
    logic signed [17:0] second;
    logic               eighth;
    logic signed [33:0] real_sum;
    logic signed [33:0] imag_sum;
    logic               unused_bits;

    // exponent / 64 modulo 4, of which the step 128 form needs only bit 1
    if (SIXTEENTHS) begin : g_class
      always_ff @(posedge clk) begin
        eighth_class <= exponent[7:6];
      end
    end else begin : g_class
      always_ff @(posedge clk) begin
        eighth_class[1] <= exponent[7];
      end
      assign eighth_class[0] = 1'b0;
    end

    assign first       = signed'(data_in[35:18]);
    assign second      = signed'(data_in[17:0]);
    assign unused_bits = ^component_sum;
    assign eighth      = eighth_class == 2'd2;

    if (SIXTEENTHS) begin : g_sixteenths

      // The products are sums of signed digits:
      //   Q[192] = 30,273 = 2^15 - 2^11 - 2^9 + 2^6 + 1
      //   Q[64]  = 12,539 = 2^14 - 2^12 + 2^8 - 2^2 - 1
      //   Q[128] = 23,170 = 2^14 + 2^13 - 2^11 + 2^9 + 2^7 + 2^1
      // Digits 15, 11 and 9 are shared between classes, which are exclusive.
      logic               sixteenth;
      logic               negate_imag;
      logic signed [17:0] first_signed;
      logic signed [17:0] second_signed;

      assign sixteenth   = eighth_class[0];
      assign negate_imag = eighth_class == 2'd3;

      assign first_signed  = negate_imag ? -first : first;
      assign second_signed = negate_imag ? -second : second;

      assign real_sum = major_digits(first, first, -first, sixteenth, eighth)
                        + minor_digits(sixteenth ? second : 18'sd0);
      assign imag_sum = major_digits(second_signed, second, -second_signed, sixteenth, eighth)
                        - minor_digits(sixteenth ? first_signed : 18'sd0);

    end else begin : g_eighths_only

      logic signed [17:0] first_eighth;
      logic signed [17:0] second_eighth;
      logic signed [17:0] first_unit;
      logic signed [17:0] second_unit;

      assign first_eighth  = eighth ? first : 18'sd0;
      assign second_eighth = eighth ? second : 18'sd0;
      assign first_unit    = eighth ? 18'sd0 : first;
      assign second_unit   = eighth ? 18'sd0 : second;

      assign real_sum = 34'(first_eighth * EIGHTH) + (34'(first_unit) <<< 15);
      assign imag_sum = 34'(second_eighth * EIGHTH) + (34'(second_unit) <<< 15);

    end

    // Saturated before the register, so the next stage's butterfly starts
    // from a flop.
    logic [15:0] real_out;
    logic [15:0] imag_out;

    always_ff @(posedge clk) begin
      real_out <= saturate(17'((real_sum + 34'sd16384) >>> 15));
      imag_out <= saturate(17'((imag_sum + 34'sd16384) >>> 15));
    end

    assign data_out = {real_out, imag_out};

  end

  // major * Q[192] in a sixteenth, other * Q[128] in an eighth, other * 2^15
  // otherwise
  function automatic logic signed [33:0] major_digits(input logic signed [17:0] major,
                                                      input logic signed [17:0] other,
                                                      input logic signed [17:0] major_negated,
                                                      input logic               sixteenth,
                                                      input logic               eighth);
    logic signed [33:0] cosine;
    logic signed [33:0] diagonal;
    logic signed [33:0] shared_15;
    logic signed [33:0] shared_11;
    logic signed [33:0] shared_9;
    cosine    = sixteenth ? 34'(major) : 34'sd0;
    diagonal  = eighth ? 34'(other) : 34'sd0;
    shared_15 = sixteenth ? 34'(major) : eighth ? 34'sd0 : 34'(other);
    shared_11 = sixteenth ? 34'(major) : diagonal;
    shared_9  = sixteenth ? 34'(major_negated) : diagonal;
    return (shared_15 <<< 15) + (diagonal <<< 14) + (diagonal <<< 13) - (shared_11 <<< 11) + (shared_9 <<< 9)
           + (diagonal <<< 7) + (cosine <<< 6) + (diagonal <<< 1) + cosine;
  endfunction

  // value * Q[64]
  function automatic logic signed [33:0] minor_digits(input logic signed [17:0] value);
    logic signed [33:0] wide;
    wide = 34'(value);
    return (wide <<< 14) - (wide <<< 12) + (wide <<< 8) - (wide <<< 2) - wide;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
