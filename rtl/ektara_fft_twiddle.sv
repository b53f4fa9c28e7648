// ============================================================================
// ektara_fft_twiddle.sv  pipelined twiddle multiply, general or constant
// ============================================================================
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
      real_rounded <= 17'((33'(real_product) + 33'(common_product) + 33'sd16384) >>> 15);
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
    // odd multiples of 64 take four fixed products by Q[192] and Q[64].
    localparam bit SIXTEENTHS = EXPONENT_STEP == 64;

    localparam logic signed [17:0] COSINE_16 = 18'sd30273;
    localparam logic signed [17:0] SINE_16   = 18'sd12539;
    localparam logic signed [17:0] EIGHTH    = 18'sd23170;

    logic [1:0]         eighth_class;
    logic signed [17:0] first;
    logic signed [17:0] second;
    logic               eighth;
    logic signed [17:0] first_eighth;
    logic signed [17:0] second_eighth;
    logic signed [17:0] first_unit;
    logic signed [17:0] second_unit;
    logic signed [33:0] real_sum;
    logic signed [33:0] imag_sum;
    logic signed [33:0] sixteenth_real;
    logic signed [33:0] sixteenth_imag;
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

    assign first_eighth  = eighth ? first : 18'sd0;
    assign second_eighth = eighth ? second : 18'sd0;

    if (SIXTEENTHS) begin : g_sixteenths
      logic               sixteenth;
      logic               negate_imag;
      logic signed [17:0] first_sixteenth;
      logic signed [17:0] second_sixteenth;

      assign sixteenth   = eighth_class[0];
      assign negate_imag = eighth_class == 2'd3;

      assign first_unit       = eighth || sixteenth ? 18'sd0 : first;
      assign second_unit      = eighth || sixteenth ? 18'sd0 : second;
      assign first_sixteenth  = sixteenth ? first : 18'sd0;
      assign second_sixteenth = sixteenth ? second : 18'sd0;
      assign sixteenth_real   = 34'(first_sixteenth * COSINE_16) + 34'(second_sixteenth * SINE_16);
      assign sixteenth_imag   = negate_imag ? 34'(first_sixteenth * SINE_16) - 34'(second_sixteenth * COSINE_16)
                                            : 34'(second_sixteenth * COSINE_16) - 34'(first_sixteenth * SINE_16);
    end else begin : g_eighths_only
      assign first_unit     = eighth ? 18'sd0 : first;
      assign second_unit    = eighth ? 18'sd0 : second;
      assign sixteenth_real = 34'sd0;
      assign sixteenth_imag = 34'sd0;
    end

    assign real_sum = sixteenth_real + 34'(first_eighth * EIGHTH) + (34'(first_unit) <<< 15);
    assign imag_sum = sixteenth_imag + 34'(second_eighth * EIGHTH) + (34'(second_unit) <<< 15);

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

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
