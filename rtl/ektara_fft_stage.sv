// ============================================================================
// ektara_fft_stage.sv  radix-2 delay-feedback butterfly stage
// ============================================================================
module ektara_fft_stage #(
  parameter int SPAN        = 16,
  parameter int SUM_SOURCES = 0,
  parameter bit OPERANDS    = 1'b0,
  parameter int OUT_WIDTH   = OPERANDS ? 36 : 32
) (
  input  logic                 clk,
  input  logic                 pass_two,
  input  logic                 butterfly,
  input  logic                 rotate,
  input  logic [2:0]           eighth_index,
  input  logic [31:0]          data_in,
  output logic [OUT_WIDTH-1:0] data_out,
  output logic [16:0]          component_sum
);

  // SUM_SOURCES sets which output words carry I + Q in component_sum: 0 none,
  // 1 the words from the delay line, 2 every word in pass 1. With OPERANDS
  // the output register holds the two operands of the constant twiddle that
  // follows, chosen by eighth_index (its exponent / 64).

  logic [31:0] delay_line [SPAN];
  logic [31:0] earlier;
  logic [31:0] feedback;
  logic [31:0] sum;
  logic [31:0] difference;

  assign earlier = delay_line[SPAN-1];

  // ------------------------------------------------------------------------
  // Butterfly
  // ------------------------------------------------------------------------
  assign sum        = {scale(add_part(earlier[31:16], data_in[31:16], 1'b0)),
                       scale(add_part(earlier[15:0],  data_in[15:0],  1'b0))};
  assign difference = {scale(add_part(earlier[31:16], data_in[31:16], 1'b1)),
                       scale(add_part(earlier[15:0],  data_in[15:0],  1'b1))};

  // ------------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------------
  assign feedback = butterfly ? difference : data_in;

  always_ff @(posedge clk) begin
    delay_line[0] <= feedback;
    for (int position = 1; position < SPAN; position++) begin
      delay_line[position] <= delay_line[position-1];
    end
  end

  // ------------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------------
  if (OPERANDS) begin : g_operands

    // Exponent 64k: k = 2 and 6 take the pre-added operands of Q[128], k >= 4
    // is -j times k - 4, and k = 3 is k = 1 with I and Q swapped.
    logic signed [16:0] earlier_real;
    logic signed [16:0] earlier_imag;
    logic unused_rotate;

    assign earlier_real  = 17'(signed'(earlier[31:16]));
    assign earlier_imag  = 17'(signed'(earlier[15:0]));
    assign unused_rotate = rotate;

    always_ff @(posedge clk) begin
      if (butterfly) begin
        data_out <= {18'(signed'(sum[31:16])), 18'(signed'(sum[15:0]))};
      end else begin
        case (eighth_index)
          3'd2: begin
            data_out <= {18'(earlier_real + earlier_imag), 18'(earlier_imag - earlier_real)};
          end
          3'd3: begin
            data_out <= {18'(earlier_imag), 18'(earlier_real)};
          end
          3'd4, 3'd5: begin
            data_out <= {18'(earlier_imag), -18'(earlier_real)};
          end
          3'd6: begin
            data_out <= {18'(earlier_imag - earlier_real), -18'(earlier_real + earlier_imag)};
          end
          3'd7: begin
            data_out <= {-18'(earlier_real), 18'(earlier_imag)};
          end
          default: begin
            data_out <= {18'(earlier_real), 18'(earlier_imag)};
          end
        endcase
      end
    end

  end else begin : g_word

    // rotate applies -j to a word leaving the delay line, as the next twiddle
    // would: I' = Q and Q' = sat16(-I).
    logic [31:0] rotated;
    logic [2:0]  unused_index;

    assign rotated      = {earlier[15:0], negate(earlier[31:16])};
    assign unused_index = eighth_index;

    always_ff @(posedge clk) begin
      if (butterfly) begin
        data_out <= sum;
      end else if (rotate) begin
        data_out <= rotated;
      end else begin
        data_out <= earlier;
      end
    end

  end

  // ------------------------------------------------------------------------
  // I + Q of the output word
  // ------------------------------------------------------------------------
  if (SUM_SOURCES == 0) begin : g_no_sum

    assign component_sum = 17'd0;

  end else if (SUM_SOURCES == 1) begin : g_earlier_sum

    always_ff @(posedge clk) begin
      component_sum <= 17'(signed'(earlier[31:16])) + 17'(signed'(earlier[15:0]));
    end

  end else begin : g_every_sum

    // Pass 1 never saturates a sum, so I + Q of the halved sum is the sum of
    // the four operands with each half's rounding, written as one adder.
    logic signed [18:0] total;
    logic               real_odd;
    logic               imag_odd;

    assign real_odd = earlier[16] ^ data_in[16] ^ 1'b1;
    assign imag_odd = earlier[0] ^ data_in[0] ^ 1'b1;
    assign total    = 19'(signed'(earlier[31:16])) + 19'(signed'(data_in[31:16]))
                      + 19'(signed'(earlier[15:0])) + 19'(signed'(data_in[15:0]))
                      + 19'sd2 - 19'(real_odd) - 19'(imag_odd);

    always_ff @(posedge clk) begin
      if (butterfly) begin
        component_sum <= 17'(total >>> 1);
      end else begin
        component_sum <= 17'(signed'(earlier[31:16])) + 17'(signed'(earlier[15:0]));
      end
    end

  end

  // Pass 1 adds the rounding half into the butterfly sum, so the halving
  // below needs no second adder.
  function automatic logic signed [17:0] add_part(input logic [15:0] first,
                                                   input logic [15:0] second,
                                                   input logic        subtract);
    logic signed [17:0] first_wide;
    logic signed [17:0] second_wide;
    first_wide  = 18'(signed'(first));
    second_wide = 18'(signed'(second));
    if (subtract) begin
      return first_wide - second_wide + 18'(!pass_two);
    end
    return first_wide + second_wide + 18'(!pass_two);
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7FFF;
    end
    return -value;
  endfunction

  function automatic logic [15:0] scale(input logic signed [17:0] value);
    logic signed [17:0] scaled;
    scaled = pass_two ? value : value >>> 1;
    if (scaled > 18'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

endmodule
