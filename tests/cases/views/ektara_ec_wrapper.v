// ============================================================================
// ektara_ec_wrapper.v  chip-level top holding one ektara_ec block
// ============================================================================

module ektara_ec_wrapper (
  // clocks, reset and test
  input         clk,
  input         scan_clk,
  input         rst_n,
  input         scan_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out,

  // transmit samples
  input         tx_smp_valid,
  output        tx_smp_ready,
  input  [63:0] tx_smp_data,
  input  [2:0]  tx_smp_line,
  input         tx_smp_last,

  // transmit tones
  input         tx_tone_valid,
  output        tx_tone_ready,
  input  [31:0] tx_tone_data,
  input  [2:0]  tx_tone_line,
  input  [8:0]  tx_tone_index,
  input  [1:0]  tx_tone_kind,

  // received tones
  input         rx_tone_valid,
  output        rx_tone_ready,
  input  [31:0] rx_tone_data,
  input  [2:0]  rx_tone_line,
  input  [8:0]  rx_tone_index,

  // decision errors
  input         dec_err_valid,
  output        dec_err_ready,
  input  [31:0] dec_err_data,
  input  [2:0]  dec_err_line,
  input  [8:0]  dec_err_index,

  // output tones
  output        out_tone_valid,
  input         out_tone_ready,
  output [31:0] out_tone_data,
  output [2:0]  out_tone_line,
  output [8:0]  out_tone_index,
  output [1:0]  out_tone_kind
);

  ektara_ec u_block (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_smp_valid   (tx_smp_valid),
    .tx_smp_ready   (tx_smp_ready),
    .tx_smp_data    (tx_smp_data),
    .tx_smp_line    (tx_smp_line),
    .tx_smp_last    (tx_smp_last),
    .tx_tone_valid  (tx_tone_valid),
    .tx_tone_ready  (tx_tone_ready),
    .tx_tone_data   (tx_tone_data),
    .tx_tone_line   (tx_tone_line),
    .tx_tone_index  (tx_tone_index),
    .tx_tone_kind   (tx_tone_kind),
    .rx_tone_valid  (rx_tone_valid),
    .rx_tone_ready  (rx_tone_ready),
    .rx_tone_data   (rx_tone_data),
    .rx_tone_line   (rx_tone_line),
    .rx_tone_index  (rx_tone_index),
    .dec_err_valid  (dec_err_valid),
    .dec_err_ready  (dec_err_ready),
    .dec_err_data   (dec_err_data),
    .dec_err_line   (dec_err_line),
    .dec_err_index  (dec_err_index),
    .out_tone_valid (out_tone_valid),
    .out_tone_ready (out_tone_ready),
    .out_tone_data  (out_tone_data),
    .out_tone_line  (out_tone_line),
    .out_tone_index (out_tone_index),
    .out_tone_kind  (out_tone_kind)
  );

endmodule
