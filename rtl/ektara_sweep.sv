// ============================================================================
// ektara_sweep.sv  post-reset zero sweep of coefficient and tail words
// ============================================================================
module ektara_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        active,
  output logic [8:0]  address,
  output logic        tail_wr_en,
  output logic [8:0]  tail_wr_addr,
  output logic [31:0] tail_wr_data,
  output logic        done
);

  // sweep counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      done       <= 1'b0;
      tail_wr_en <= 1'b0;
    end else if (!active && !done) begin
      active     <= 1'b1;
      tail_wr_en <= 1'b1;
    end else if (active) begin
      if (address == 9'd255) begin
        tail_wr_en <= 1'b0;
      end
      if (address == 9'd511) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // The address stands still once the sweep is done.
  logic address_clk;

  ektara_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 9'd0;
    end else begin
      address <= address + 9'd1;
    end
  end

  // tail words 0 to 255
  assign tail_wr_addr = address;
  assign tail_wr_data = 32'd0;

endmodule
