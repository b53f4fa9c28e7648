// ============================================================================
// ektara_fft_twiddle.sv  pipelined twiddle multiply with bypass and -j
// ============================================================================
module ektara_fft_twiddle #(
  parameter int EXPONENT_STEP = 1
) (
  input  logic        clk,
  input  logic [9:0]  exponent,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // Every exponent is a multiple of EXPONENT_STEP (1, 128 or 256) and leads
  // data_in by two cycles. Latency is 2, 3 and 1 cycles respectively.
  if (EXPONENT_STEP == 1) begin : g_general

    logic [9:0] exponent_reg;

    always_ff @(posedge clk) begin
      exponent_reg <= exponent;
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------
    logic [14:0]        sine;
    logic [14:0]        cosine;
    logic signed [16:0] cosine_next;
    logic signed [16:0] sine_next;
    logic signed [16:0] cosine_coef;
    logic signed [16:0] sine_coef;

    ektara_twiddle_rom u_rom (
      .index  (exponent_reg[7:0]),
      .sine   (sine),
      .cosine (cosine)
    );

    // Bypass and -j use a coefficient of 2^15, which the 17-bit multiplier
    // operand holds, so both come out exact after rounding and saturation.
    always_comb begin
      if (exponent_reg == 10'd0) begin
        cosine_next = 17'sd32768;
        sine_next   = 17'sd0;
      end else if (exponent_reg == 10'd256) begin
        cosine_next = 17'sd0;
        sine_next   = 17'sd32768;
      end else begin
        case (exponent_reg[9:8])
          2'd0: begin
            cosine_next = signed'({2'b00, cosine});
            sine_next   = signed'({2'b00, sine});
          end
          2'd1: begin
            cosine_next = -signed'({2'b00, sine});
            sine_next   = signed'({2'b00, cosine});
          end
          2'd2: begin
            cosine_next = -signed'({2'b00, cosine});
            sine_next   = -signed'({2'b00, sine});
          end
          default: begin
            cosine_next = signed'({2'b00, sine});
            sine_next   = -signed'({2'b00, cosine});
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      cosine_coef <= cosine_next;
      sine_coef   <= sine_next;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic signed [15:0] real_in;
    logic signed [15:0] imag_in;
    logic signed [32:0] real_cosine;
    logic signed [32:0] imag_sine;
    logic signed [32:0] imag_cosine;
    logic signed [32:0] real_sine;

    assign real_in = signed'(data_in[31:16]);
    assign imag_in = signed'(data_in[15:0]);

    always_ff @(posedge clk) begin
      real_cosine <= real_in * cosine_coef;
      imag_sine   <= imag_in * sine_coef;
      imag_cosine <= imag_in * cosine_coef;
      real_sine   <= real_in * sine_coef;
    end

    // ------------------------------------------------------------------------
    // Sums and rounding
    // ------------------------------------------------------------------------
    // a * (C - jS) = (ar C + ai S) + j (ai C - ar S)
    logic signed [17:0] real_rounded;
    logic signed [17:0] imag_rounded;

    always_ff @(posedge clk) begin
      real_rounded <= 18'((real_cosine + imag_sine + 33'sd16384) >>> 15);
      imag_rounded <= 18'((imag_cosine - real_sine + 33'sd16384) >>> 15);
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------
    // Left combinational: the consumer's first stage has room for it.
    assign data_out = {saturate(real_rounded), saturate(imag_rounded)};

  end else if (EXPONENT_STEP == 128) begin : g_eighth

    // ------------------------------------------------------------------------
    // Pre-add
    // ------------------------------------------------------------------------
    // Exponents 0, 128, 256 and 384 need only Q[128] = C = S, so the complex
    // product reduces to two constant multiplies of a sum and a difference.
    logic [1:0]         eighth_early;
    logic [1:0]         eighth;
    logic signed [15:0] real_in;
    logic signed [15:0] imag_in;
    logic signed [16:0] sum;
    logic signed [16:0] difference;
    logic signed [16:0] first;
    logic signed [16:0] second;
    logic               scaled;
    logic               negate;
    logic               unused_exponent;

    assign unused_exponent = ^{exponent[9], exponent[6:0]};

    always_ff @(posedge clk) begin
      eighth_early <= exponent[8:7];
      eighth       <= eighth_early;
    end

    assign real_in    = signed'(data_in[31:16]);
    assign imag_in    = signed'(data_in[15:0]);
    assign sum        = 17'(real_in) + 17'(imag_in);
    assign difference = 17'(imag_in) - 17'(real_in);

    // second is negated after the multiply for -j and W1024^384
    always_ff @(posedge clk) begin
      scaled <= eighth[0];
      negate <= eighth[1];
      case (eighth)
        2'd0: begin
          first  <= 17'(real_in);
          second <= 17'(imag_in);
        end
        2'd1: begin
          first  <= sum;
          second <= difference;
        end
        2'd2: begin
          first  <= 17'(imag_in);
          second <= 17'(real_in);
        end
        default: begin
          first  <= difference;
          second <= sum;
        end
      endcase
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic [14:0]        eighth_wave;
    logic [14:0]        unused_cosine;
    logic signed [32:0] first_product;
    logic signed [32:0] second_product;
    logic               negate_product;

    ektara_twiddle_rom u_rom (
      .index  (8'd128),
      .sine   (eighth_wave),
      .cosine (unused_cosine)
    );

    always_ff @(posedge clk) begin
      negate_product <= negate;
      if (scaled) begin
        first_product  <= first * signed'({2'b00, eighth_wave});
        second_product <= second * signed'({2'b00, eighth_wave});
      end else begin
        first_product  <= 33'(first) <<< 15;
        second_product <= 33'(second) <<< 15;
      end
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------
    logic signed [17:0] real_rounded;
    logic signed [17:0] imag_rounded;

    always_ff @(posedge clk) begin
      real_rounded <= 18'((first_product + 33'sd16384) >>> 15);
      if (negate_product) begin
        imag_rounded <= 18'((33'sd16384 - second_product) >>> 15);
      end else begin
        imag_rounded <= 18'((second_product + 33'sd16384) >>> 15);
      end
    end

    assign data_out = {saturate(real_rounded), saturate(imag_rounded)};

  end else begin : g_quarter

    // ------------------------------------------------------------------------
    // Bypass or -j only
    // ------------------------------------------------------------------------
    logic rotate_early;
    logic rotate;
    logic signed [16:0] negated_real;
    logic unused_exponent;

    always_ff @(posedge clk) begin
      rotate_early <= exponent[8];
      rotate       <= rotate_early;
    end

    assign negated_real = -signed'({data_in[31], data_in[31:16]});

    always_ff @(posedge clk) begin
      if (rotate) begin
        data_out <= {data_in[15:0], saturate(18'(negated_real))};
      end else begin
        data_out <= data_in;
      end
    end

    assign unused_exponent = ^{exponent[9], exponent[7:0]};

  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
