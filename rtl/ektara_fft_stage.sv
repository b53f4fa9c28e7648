// ============================================================================
// ektara_fft_stage.sv  radix-2 delay-feedback butterfly stage
// ============================================================================
module ektara_fft_stage #(
  parameter int SPAN = 16
) (
  input  logic        clk,
  input  logic        pass_two,
  input  logic        butterfly,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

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
  // Delay line and output
  // ------------------------------------------------------------------------
  assign feedback = butterfly ? difference : data_in;

  always_ff @(posedge clk) begin
    delay_line[0] <= feedback;
    for (int position = 1; position < SPAN; position++) begin
      delay_line[position] <= delay_line[position-1];
    end
    data_out <= butterfly ? sum : earlier;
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
